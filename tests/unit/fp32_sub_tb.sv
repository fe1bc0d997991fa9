// Vector test of fp32_sub with a random enable pattern
module fp32_sub_tb;

  localparam int MAX_VECTORS = 65536;

  logic        clk;
  logic        enable;
  logic [31:0] minuend;
  logic [31:0] subtrahend;
  logic [31:0] difference;

  logic [31:0] minuend_list [MAX_VECTORS];
  logic [31:0] subtrahend_list [MAX_VECTORS];
  logic [31:0] expected_list [MAX_VECTORS];
  int          count = 0;
  int          errors = 0;
  int          checked = 0;

  fp32_sub dut (
    .clk       (clk),
    .enable    (enable),
    .minuend   (minuend),
    .subtrahend(subtrahend),
    .difference(difference)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // read vectors
  task automatic load(input string path);
    int    file;
    string line;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%h %h %h", a, b, expected) != 3) $fatal(1, "bad line in %s: %s", path, line);
      if (count == MAX_VECTORS) $fatal(1, "too many vectors in %s", path);
      minuend_list[count] = a;
      subtrahend_list[count] = b;
      expected_list[count] = expected;
      count++;
    end
    $fclose(file);
    if (count == 0) $fatal(1, "no vectors in %s", path);
  endtask

  initial begin
    string path;
    int    issued;
    int    enabled_edges;
    enable = 1'b0;
    minuend = '0;
    subtrahend = '0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= given");
    load(path);

    // One vector enters on every enabled edge and leaves three enabled edges later.
    issued = 0;
    enabled_edges = 0;
    while (checked < count) begin
      @(negedge clk);
      enable = ($urandom_range(3) != 0);
      if (issued < count) begin
        minuend = minuend_list[issued];
        subtrahend = subtrahend_list[issued];
      end else begin
        minuend = $urandom;
        subtrahend = $urandom;
      end
      @(posedge clk);
      if (enable) begin
        issued++;
        enabled_edges++;
      end
      #1;
      if (enable && enabled_edges >= 3 && enabled_edges - 3 < count) begin
        if (difference !== expected_list[enabled_edges - 3]) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH fp32_sub %08h - %08h: got %08h expected %08h", minuend_list[enabled_edges - 3],
                     subtrahend_list[enabled_edges - 3], difference, expected_list[enabled_edges - 3]);
          end
        end
        checked++;
      end
    end

    if (errors != 0) $fatal(1, "FAIL fp32_sub %0d of %0d vectors", errors, count);
    $display("PASS fp32_sub %0d vectors", count);
    $finish;
  end

endmodule
