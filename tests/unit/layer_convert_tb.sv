// Vector test of layer_convert, eight vectors per beat
module layer_convert_tb;

  localparam int MAX_VECTORS = 65536;

  logic [255:0] operand;
  logic [255:0] layer;

  logic [31:0] value_list [MAX_VECTORS];
  logic [31:0] expected_list [MAX_VECTORS];
  int          count = 0;
  int          errors = 0;

  layer_convert dut (
    .operand(operand),
    .layer  (layer)
  );

  // read vectors
  task automatic load(input string path);
    int    file;
    string line;
    logic [31:0] value;
    logic [31:0] expected;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%h %h", value, expected) != 2) $fatal(1, "bad line in %s: %s", path, line);
      if (count == MAX_VECTORS) $fatal(1, "too many vectors in %s", path);
      value_list[count] = value;
      expected_list[count] = expected;
      count++;
    end
    $fclose(file);
    if (count == 0 || count % 8 != 0) $fatal(1, "%0d vectors in %s, need a nonzero multiple of 8", count, path);
  endtask

  initial begin
    string path;
    logic [15:0] index;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= given");
    load(path);

    // Each group is applied eight times, turned by one lane each time, so every value meets every lane.
    for (int group = 0; group < count / 8; group++) begin
      for (int turn = 0; turn < 8; turn++) begin
        for (int lane = 0; lane < 8; lane++) begin
          operand[32 * lane +: 32] = value_list[8 * group + (lane + turn) % 8];
        end
        #1;
        for (int lane = 0; lane < 8; lane++) begin
          index = 16'(8 * group + (lane + turn) % 8);
          if (layer[32 * lane +: 32] !== expected_list[index]) begin
            errors++;
            if (errors <= 20) begin
              $display("MISMATCH layer_convert lane %0d %08h: got %08h expected %08h", lane, value_list[index],
                       layer[32 * lane +: 32], expected_list[index]);
            end
          end
        end
      end
    end

    if (errors != 0) $fatal(1, "FAIL layer_convert %0d mismatches over %0d vectors", errors, count);
    $display("PASS layer_convert %0d vectors", count);
    $finish;
  end

endmodule
