// Lane unit testbench
module kva_lane_unit_tb;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_RESULTS = 1 << 12;
  localparam int LATENCY = kva_pkg::LANE_VALUE_DELAY + kva_pkg::LANE_OUTPUT_DELAY;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         key_valid;
  logic [127:0] key_row;
  logic [15:0]  key_bias;
  logic [255:0] query;
  logic [15:0]  key_recip;
  logic         key_first;
  logic         key_last;
  logic         key_active;
  logic [127:0] value_row;
  logic         result_valid;
  logic [255:0] result_data;

  kva_lane u_lane (.*);

  always #5 clk = ~clk;

  // Vectors from the reference model
  logic [551:0] stimulus [MAX_CYCLES];
  logic [287:0] expected [MAX_RESULTS];
  logic [711:0] trace [MAX_CYCLES];
  logic [31:0]  counts [3];
  string        folder;
  int           cycles;
  int           results;
  int           tokens;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "kva_lane_unit_tb: no +vectors=FOLDER given");
    end
    $readmemh({folder, "/counts.hex"}, counts);
    cycles = int'(counts[0]);
    results = int'(counts[1]);
    tokens = int'(counts[2]);
    if (cycles <= LATENCY || cycles > MAX_CYCLES || results > MAX_RESULTS) begin
      $fatal(1, "kva_lane_unit_tb: bad vector counts %0d cycles, %0d results", cycles, results);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    if (results > 0) begin
      $readmemh({folder, "/expected.hex"}, expected, 0, results - 1);
    end
    if (tokens > 0) begin
      $readmemh({folder, "/trace.hex"}, trace, 0, tokens - 1);
    end
    $display("kva_lane_unit_tb: %0d tokens, %0d cycles, %0d results expected, latency %0d", tokens, cycles, results, LATENCY);
  end

  // Drive a cycle of stimulus; the value follows its key by LANE_VALUE_DELAY
  task automatic drive(input int cycle);
    logic [551:0] word;
    logic [551:0] later;
    word = stimulus[cycle];
    key_valid = word[547];
    key_first = word[546];
    key_last = word[545];
    key_active = word[544];
    key_recip = word[543:528];
    key_bias = word[527:512];
    key_row = word[511:384];
    query = word[383:128];
    if (cycle >= kva_pkg::LANE_VALUE_DELAY) begin
      later = stimulus[cycle - kva_pkg::LANE_VALUE_DELAY];
      value_row = later[127:0];
    end else begin
      value_row = word[127:0];
    end
  endtask

  // Compare every result with its cycle and value
  int received = 0;
  int errors = 0;

  task automatic check(input int cycle);
    logic [287:0] entry;
    if (!result_valid) begin
      return;
    end
    if (received >= results) begin
      errors++;
      $display("kva_lane_unit_tb: unexpected result in cycle %0d: %h", cycle, result_data);
      return;
    end
    entry = expected[received];
    if (int'(entry[287:256]) + LATENCY != cycle || entry[255:0] != result_data) begin
      errors++;
      if (errors <= 10) begin
        $display("kva_lane_unit_tb: result %0d in cycle %0d, expected cycle %0d", received, cycle, int'(entry[287:256]) + LATENCY);
        for (int i = 0; i < 16; i++) begin
          if (entry[16*i+:16] != result_data[16*i+:16]) begin
            $display("  element %0d: got %h, expected %h", i, result_data[16*i+:16], entry[16*i+:16]);
          end
        end
      end
    end
    received++;
    if (received % 10 == 0) begin
      $display("kva_lane_unit_tb: %0d of %0d results checked, %0d errors", received, results, errors);
    end
  endtask

  // Compare score, weight and accumulators of every token in order. These
  // probe the lane's internal stage outputs to catch errors that the BF16
  // rounding of the result would hide.
  int scores = 0;
  int weights = 0;
  int sums = 0;
  int trace_errors = 0;
  logic accumulate_seen = 1'b0;

  task automatic check_trace();
    logic [711:0] entry;
    if (accumulate_seen) begin
      entry = trace[sums];
      if (u_lane.accumulator != entry[639:0]) begin
        trace_errors++;
        if (trace_errors <= 10) begin
          $display("kva_lane_unit_tb: token %0d of cycle %0d, accumulators differ", sums, int'(entry[711:680]));
          for (int i = 0; i < 16; i++) begin
            if (u_lane.accumulator[40*i+:40] != entry[40*i+:40]) begin
              $display("  element %0d: got %h, expected %h", i, u_lane.accumulator[40*i+:40], entry[40*i+:40]);
            end
          end
        end
      end
      sums++;
    end
    accumulate_seen = u_lane.u_wacc.valid[3];
    if (u_lane.score_valid) begin
      entry = trace[scores];
      if (16'(u_lane.score) != entry[679:664]) begin
        trace_errors++;
        if (trace_errors <= 10) begin
          $display("kva_lane_unit_tb: token %0d of cycle %0d, score %h, expected %h", scores, int'(entry[711:680]), u_lane.score, entry[679:664]);
        end
      end
      scores++;
    end
    if (u_lane.weight_valid) begin
      entry = trace[weights];
      if (24'(u_lane.weight) != entry[663:640]) begin
        trace_errors++;
        if (trace_errors <= 10) begin
          $display("kva_lane_unit_tb: token %0d of cycle %0d, weight %h, expected %h", weights, int'(entry[711:680]), u_lane.weight, entry[663:640]);
        end
      end
      weights++;
    end
  endtask

  initial begin
    drive(0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      check(cycle);
      check_trace();
      drive(cycle);
      @(negedge clk);
    end
    if (received != results) begin
      errors++;
      $display("kva_lane_unit_tb: %0d results received, %0d expected", received, results);
    end
    if (scores != tokens || weights != tokens || sums != tokens) begin
      trace_errors++;
      $display("kva_lane_unit_tb: %0d scores, %0d weights, %0d sums seen for %0d tokens", scores, weights, sums, tokens);
    end
    $display("kva_lane_unit_tb: %0d tokens traced, %0d trace errors", sums, trace_errors);
    if (errors != 0 || trace_errors != 0) begin
      $fatal(1, "kva_lane_unit_tb: FAIL, %0d result errors, %0d trace errors", errors, trace_errors);
    end
    $display("kva_lane_unit_tb: PASS, %0d results and %0d tokens over %0d cycles", received, sums, cycles);
    $finish;
  end

endmodule
