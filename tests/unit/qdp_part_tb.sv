// Partition test at any legal SUBTRACTORS, against link beats from the reference model
module qdp_part_tb #(
  parameter int SUBTRACTORS = 4
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_MESSAGES = 1024;
  localparam int MAX_BEATS = MAX_MESSAGES * 28;
  localparam int ROW_CREDITS = 16;
  localparam int HEADER_CREDITS = 4;
  localparam int STALL_LIMIT = 3000;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic desc_ready;
  logic opnd_valid = 1'b0;
  logic [255:0] opnd_data = '0;
  logic opnd_ready;
  logic link_valid;
  logic link_first;
  logic link_last;
  logic [63:0] link_header;
  logic [255:0] link_data;
  logic issue_valid;
  logic link_credit = 1'b0;
  logic link_hdr_credit = 1'b0;
  logic cfg_default_fine = 1'b0;
  logic [7:0] scan_out;

  qdp_part #(.SUBTRACTORS(SUBTRACTORS)) dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .opnd_valid(opnd_valid),
    .opnd_data(opnd_data),
    .opnd_ready(opnd_ready),
    .link_valid(link_valid),
    .link_first(link_first),
    .link_last(link_last),
    .link_header(link_header),
    .link_data(link_data),
    .issue_valid(issue_valid),
    .link_credit(link_credit),
    .link_hdr_credit(link_hdr_credit),
    .cfg_default_fine(cfg_default_fine),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // messages from the model
  logic [63:0]  desc_list [MAX_MESSAGES];
  logic [63:0]  header_list [MAX_MESSAGES];
  int           link_count [MAX_MESSAGES];
  int           link_start [MAX_MESSAGES];
  logic [255:0] operand_list [MAX_BEATS];
  logic [255:0] link_list [MAX_BEATS];
  int           message_count = 0;
  int           operand_count = 0;
  int           link_total = 0;

  task automatic load(input string path);
    int file;
    int beats;
    int links;
    string line;
    string word;
    logic [255:0] value;
    logic [63:0] desc;
    logic [63:0] header;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "message %h %h %d %d", desc, header, beats, links) == 4) begin
        if (message_count == MAX_MESSAGES) $fatal(1, "too many messages in %s", path);
        desc_list[message_count] = desc;
        header_list[message_count] = header;
        link_count[message_count] = links;
        link_start[message_count] = link_total;
        message_count++;
      end else if ($sscanf(line, "operand %h", value) == 1) begin
        operand_list[operand_count] = value;
        operand_count++;
      end else if ($sscanf(line, "link %h", value) == 1) begin
        link_list[link_total] = value;
        link_total++;
      end else begin
        $fatal(1, "bad line in %s: %s", path, line);
      end
    end
    $fclose(file);
    if (message_count == 0) $fatal(1, "no messages in %s", path);
  endtask

  // run settings
  int gap_percent = 0;
  int credit_delay = 0;
  int seed = 1;
  logic [31:0] random_state;

  function automatic int random_below(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state[30:0] % range);
  endfunction

  // drivers
  int desc_next = 0;
  int opnd_next = 0;
  bit go = 1'b0;

  always @(posedge core_clk) begin
    if (desc_valid && desc_ready)
      desc_next++;
    if (opnd_valid && opnd_ready)
      opnd_next++;

    // valid held until the handshake
    if (!desc_valid || desc_ready) begin
      desc_valid <= go && desc_next < message_count && random_below(100) >= gap_percent;
      desc_data <= desc_list[desc_next % MAX_MESSAGES];
    end
    if (!opnd_valid || opnd_ready) begin
      opnd_valid <= go && opnd_next < operand_count && random_below(100) >= gap_percent;
      opnd_data <= operand_list[opnd_next % MAX_BEATS];
    end
  end

  // link checker and credit return
  int message_seen = 0;
  int beat_in_message = 0;
  int beats_seen = 0;
  int errors = 0;
  int quiet = 0;
  int row_credit_due [$];
  int header_credit_due [$];
  int row_credits_held = ROW_CREDITS;
  int header_credits_held = HEADER_CREDITS;
  int cycle = 0;

  task automatic mismatch(input string text);
    errors++;
    if (errors <= 10)
      $display("MISMATCH cycle %0d message %0d beat %0d: %s", cycle, message_seen, beat_in_message, text);
  endtask

  always @(posedge core_clk) begin
    int expected;
    cycle++;
    quiet++;
    link_credit <= 1'b0;
    link_hdr_credit <= 1'b0;
    if (row_credit_due.size() > 0 && row_credit_due[0] <= cycle) begin
      void'(row_credit_due.pop_front());
      link_credit <= 1'b1;
      row_credits_held++;
    end
    if (header_credit_due.size() > 0 && header_credit_due[0] <= cycle) begin
      void'(header_credit_due.pop_front());
      link_hdr_credit <= 1'b1;
      header_credits_held++;
    end

    if (rst_n && link_valid) begin
      quiet = 0;
      if (message_seen >= message_count) begin
        mismatch("link beat after the last message");
      end else begin
        expected = link_start[message_seen] + beat_in_message;
        if (link_first !== (beat_in_message == 0))
          mismatch($sformatf("link_first %b", link_first));
        if (link_last !== (beat_in_message == link_count[message_seen] - 1))
          mismatch($sformatf("link_last %b", link_last));
        if (beat_in_message == 0 && link_header !== header_list[message_seen])
          mismatch($sformatf("header %016h, expected %016h", link_header, header_list[message_seen]));
        if (link_data !== link_list[expected])
          mismatch($sformatf("data %064h, expected %064h", link_data, link_list[expected]));
        if (beat_in_message % 4 == 0) begin
          row_credits_held--;
          if (row_credits_held < 0)
            mismatch("row started without a row credit");
        end
        if (beat_in_message == 0) begin
          header_credits_held--;
          if (header_credits_held < 0)
            mismatch("message started without a header credit");
        end
        if (beat_in_message % 4 == 3)
          row_credit_due.push_back(cycle + random_below(credit_delay + 1));
        if (beat_in_message == 0)
          header_credit_due.push_back(cycle + random_below(credit_delay + 1));
        beat_in_message++;
        beats_seen++;
        if (beat_in_message == link_count[message_seen]) begin
          beat_in_message = 0;
          message_seen++;
        end
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("messages=%s", path)) $fatal(1, "no +messages= given");
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("seed=%d", seed));
    cfg_default_fine = $test$plusargs("default_fine");
    random_state = 32'h9E37_79B9 ^ seed;
    load(path);

    repeat (30) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);
    go = 1'b1;

    while (message_seen < message_count && quiet < STALL_LIMIT && errors < 10)
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);

    if (message_seen < message_count)
      $display("STALL no link beat for %0d cycles, %0d of %0d messages received, %0d descriptors and %0d of %0d operand beats taken",
               quiet, message_seen, message_count, desc_next, opnd_next, operand_count);
    if (errors != 0 || message_seen != message_count || link_valid !== 1'b0)
      $fatal(1, "FAIL qdp_part SUBTRACTORS=%0d: %0d mismatches, %0d of %0d messages", SUBTRACTORS, errors,
             message_seen, message_count);
    $display("PASS qdp_part SUBTRACTORS=%0d %0d messages, %0d link beats, %0d cycles", SUBTRACTORS, message_count,
             beats_seen, cycle);
    $finish;
  end

endmodule
