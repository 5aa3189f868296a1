// Scan shift through every chain of the tile netlist
`timescale 1ns/1ps
module kva_tile_scan_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 700;
  localparam int CYCLES = 1200;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [15:0]  sent [CYCLES];
  logic [15:0]  seen [CYCLES];
  logic [15:0]  flushed;
  int           length [CHAINS];
  int           flops;
  int           total = 0;
  int           failures = 0;

  kva_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .fetch_valid(1'b0),
    .fetch_half(1'b0),
    .fetch_bank(1'b0),
    .fetch_addr(8'd0),
    .fetch_data(256'd0),
    .cand_valid(1'b0),
    .cand_buf(1'b0),
    .cand_lane(2'd0),
    .cand_half(1'b0),
    .cand_data(256'd0),
    .mb_start(1'b0),
    .mb_buf(1'b0),
    .mb_bank(1'b0),
    .mb_len(10'd0),
    .mb_recip(16'd0),
    .mb_lanes(3'd0),
    .cfg_valid(1'b0),
    .cfg_addr(6'd0),
    .cfg_data(16'd0),
    .res_valid(),
    .res_lane(),
    .res_data(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clock, 10 ns as in the shift mode
  always #5 clk = ~clk;

  // Shift one value and sample scan_out after the edge
  task automatic shift(input logic [15:0] value, output logic [15:0] sample);
    scan_in = value;
    @(posedge clk);
    #1;
    sample = scan_out;
  endtask

  initial begin
    logic [15:0] sample;
    if (!$value$plusargs("flops=%d", flops)) begin
      $error("SCAN FAIL: +flops=N (scan flops in the netlist) not given");
      $finish;
    end

    // Flush every chain with zeros; each output settles to its chain's polarity
    $display("scan: flushing %0d cycles", LONGEST);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      shift(16'h0000, sample);
    end
    flushed = sample;
    if ($isunknown(flushed)) begin
      $display("SCAN FAIL outputs still unknown after the flush: %b", flushed);
      failures++;
    end

    // Send a single one and time its arrival on every chain
    $display("scan: timing a single one through every chain");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      shift(cycle == 0 ? 16'hffff : 16'h0000, sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && sample[chain] !== flushed[chain]) begin
          length[chain] = cycle + 1;
        end
      end
    end

    // Shift a random stream and compare every bit with its delayed input
    $display("scan: shifting %0d random cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = 16'($urandom);
      shift(sent[cycle], seen[cycle]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      if (length[chain] == 0) begin
        $display("SCAN FAIL chain %0d: the one never arrived", chain);
        failures++;
        continue;
      end
      for (int cycle = length[chain] - 1; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length[chain] + 1][chain] ^ flushed[chain])) begin
          wrong++;
        end
      end
      if (wrong != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong", chain, wrong, CYCLES - length[chain] + 1);
        failures++;
      end else begin
        $display("scan: chain %0d shifts through %0d flops%s", chain, length[chain], flushed[chain] ? ", inverted" : "");
      end
      total += length[chain];
    end

    // Every scan flop is on exactly one chain
    if (total != flops) begin
      $display("SCAN FAIL chains hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d flops", CHAINS, total);
    end else begin
      $error("SCAN FAIL: %0d problems", failures);
    end
    $finish;
  end

endmodule
