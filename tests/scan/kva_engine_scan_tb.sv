// Scan shift through every chain of the engine netlist
`timescale 1ns/1ps
module kva_engine_scan_tb;

  localparam int CHAINS = 16;
  localparam int TILES = 8;
  localparam int HEADER = 32;
  localparam int WALK = 2 * CHAINS;
  localparam int RANDOM = 256;
  localparam int PROBES = 1 + 2 * TILES;
  localparam int SPINE_ORDER [TILES] = '{0, 4, 5, 1, 2, 6, 7, 3};

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [511:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic [3:0]   axi_rid = '0;

  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [511:0] cand_data = '0;
  logic         cand_last = 1'b0;
  logic         cand_user_last = 1'b0;

  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [511:0] res_data;
  logic         res_last;
  logic         res_user_last;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kva_engine dut (.*);

  // Tile scan pins, indexed by head
  wire [15:0] tile_in [TILES];
  wire [15:0] tile_out [TILES];

  assign tile_in[0] = dut.\gen_tile[0].u_tile .scan_in;
  assign tile_in[1] = dut.\gen_tile[1].u_tile .scan_in;
  assign tile_in[2] = dut.\gen_tile[2].u_tile .scan_in;
  assign tile_in[3] = dut.\gen_tile[3].u_tile .scan_in;
  assign tile_in[4] = dut.\gen_tile[4].u_tile .scan_in;
  assign tile_in[5] = dut.\gen_tile[5].u_tile .scan_in;
  assign tile_in[6] = dut.\gen_tile[6].u_tile .scan_in;
  assign tile_in[7] = dut.\gen_tile[7].u_tile .scan_in;
  assign tile_out[0] = dut.\gen_tile[0].u_tile .scan_out;
  assign tile_out[1] = dut.\gen_tile[1].u_tile .scan_out;
  assign tile_out[2] = dut.\gen_tile[2].u_tile .scan_out;
  assign tile_out[3] = dut.\gen_tile[3].u_tile .scan_out;
  assign tile_out[4] = dut.\gen_tile[4].u_tile .scan_out;
  assign tile_out[5] = dut.\gen_tile[5].u_tile .scan_out;
  assign tile_out[6] = dut.\gen_tile[6].u_tile .scan_out;
  assign tile_out[7] = dut.\gen_tile[7].u_tile .scan_out;

  int           top_flops;
  int           tile_flops;
  int           tiles;
  int           latches;
  int           longest;
  int           cycles;
  int           failures = 0;
  int           chain_total = 0;
  int           top_total = 0;
  int           tile_total [TILES];

  logic [15:0]  sent [];
  logic [15:0]  seen [PROBES][];
  string        probe_name [PROBES];
  int           arrival [PROBES][CHAINS];

  // Both shift clocks come from the tester with the same edges
  always #5 begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // Find where a chain's header word first shows at a probe; -1 if it never does
  function automatic int find_arrival(int probe, int chain, output logic polarity);
    polarity = 1'b0;
    for (int delay = 0; delay + HEADER <= cycles; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        automatic bit match = 1'b1;
        for (int bit_index = 0; bit_index < HEADER && match; bit_index++) begin
          match = (seen[probe][delay + bit_index][chain] === (sent[bit_index][chain] ^ inverted[0]));
        end
        if (match) begin
          polarity = inverted[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  // Compare every bit after the arrival with the delayed input
  function automatic int count_wrong(int probe, int chain, int delay, logic polarity);
    int wrong = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[probe][cycle][chain] !== (sent[cycle - delay][chain] ^ polarity)) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  initial begin
    int total_flops;

    if (!$value$plusargs("top_flops=%d", top_flops) || !$value$plusargs("tile_flops=%d", tile_flops)
        || !$value$plusargs("tiles=%d", tiles) || !$value$plusargs("latches=%d", latches)) begin
      $error("SCAN FAIL: +top_flops, +tile_flops, +tiles and +latches (counts in the netlists) must be given");
      $finish;
    end
    if (tiles != TILES) begin
      $error("SCAN FAIL: the engine netlist places %0d tiles, the testbench probes %0d", tiles, TILES);
      $finish;
    end
    total_flops = top_flops + tiles * tile_flops;

    // Allow a chain an eighth more than an even share; a longer one counts as broken
    longest = total_flops / CHAINS + total_flops / (8 * CHAINS);
    cycles = longest + HEADER + WALK + RANDOM;
    $display("scan: %0d scan flops (top %0d, %0d tiles of %0d) and %0d lockup latches",
             total_flops, top_flops, tiles, tile_flops, latches);
    $display("scan: %0d shift cycles, chains up to %0d flops", cycles, longest);

    // Build the input: a random header word per chain, a walking one and zero, then random words
    sent = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = 16'($urandom);
    end
    for (int step = 0; step < WALK; step++) begin
      sent[HEADER + step] = (16'd1 << (step % CHAINS)) ^ ((step < CHAINS) ? 16'h0000 : 16'hffff);
    end

    // Check that no two header words are equal or complementary
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int other = 0; other < chain; other++) begin
        automatic logic [HEADER-1:0] word = '0;
        automatic logic [HEADER-1:0] other_word = '0;
        for (int bit_index = 0; bit_index < HEADER; bit_index++) begin
          word[bit_index] = sent[bit_index][chain];
          other_word[bit_index] = sent[bit_index][other];
        end
        if (word == other_word || word == ~other_word) begin
          $error("SCAN FAIL: header words of chains %0d and %0d are not distinct", other, chain);
          $finish;
        end
      end
    end

    // Name the probes
    probe_name[0] = "scan_out";
    for (int head = 0; head < TILES; head++) begin
      probe_name[1 + 2 * head] = $sformatf("tile %0d scan_in", head);
      probe_name[2 + 2 * head] = $sformatf("tile %0d scan_out", head);
    end
    for (int probe = 0; probe < PROBES; probe++) begin
      seen[probe] = new[cycles];
    end

    // Shift, driving scan_in after the falling edge and sampling before the rising edge
    $display("scan: shifting with test_mode and scan_en high");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = sent[cycle];
      #4;
      seen[0][cycle] = scan_out;
      for (int head = 0; head < TILES; head++) begin
        seen[1 + 2 * head][cycle] = tile_in[head];
        seen[2 + 2 * head][cycle] = tile_out[head];
      end
      if (cycle % 1000 == 999) begin
        $display("scan: %0d of %0d cycles at %0t", cycle + 1, cycles, $time);
      end
    end

    // Time the header at every probe and compare the rest of the stream
    $display("scan: comparing %0d probes on %0d chains", PROBES, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string missing = "";
      for (int probe = 0; probe < PROBES; probe++) begin
        logic polarity;
        int wrong;
        arrival[probe][chain] = find_arrival(probe, chain, polarity);
        if (arrival[probe][chain] < 0) begin
          missing = {missing, (missing == "") ? "" : ", ", probe_name[probe]};
          continue;
        end
        wrong = count_wrong(probe, chain, arrival[probe][chain], polarity);
        if (wrong != 0) begin
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong at %s after %0d flops", chain, wrong,
                   cycles - arrival[probe][chain], probe_name[probe], arrival[probe][chain]);
          failures++;
        end

        // Every scan flop inverts, so the polarity follows the flop count
        if (polarity != arrival[probe][chain][0]) begin
          $display("SCAN FAIL chain %0d: %s is %0s after %0d flops", chain, probe_name[probe],
                   polarity ? "inverted" : "not inverted", arrival[probe][chain]);
          failures++;
        end
      end
      if (missing != "") begin
        $display("SCAN FAIL chain %0d: its header never reached %s", chain, missing);
        failures++;
      end
    end

    // Check the order: top flops, then chain k of every tile in spine order, then scan_out
    for (int head = 0; head < TILES; head++) begin
      tile_total[head] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = arrival[0][chain];
      automatic int top_part = arrival[1 + 2 * SPINE_ORDER[0]][chain];
      automatic int tile_part = -1;
      automatic int previous_end = top_part;
      automatic bit complete = (length >= 0);
      for (int position = 0; position < TILES; position++) begin
        automatic int head = SPINE_ORDER[position];
        automatic int start = arrival[1 + 2 * head][chain];
        automatic int finish = arrival[2 + 2 * head][chain];
        if (start < 0 || finish < 0) begin
          complete = 1'b0;
          continue;
        end
        if (start != previous_end) begin
          $display("SCAN FAIL chain %0d: tile %0d scan_in after %0d flops, the previous segment ends after %0d",
                   chain, head, start, previous_end);
          failures++;
        end
        if (finish <= start) begin
          $display("SCAN FAIL chain %0d: tile %0d has no flops between scan_in and scan_out", chain, head);
          failures++;
        end
        if (tile_part < 0) begin
          tile_part = finish - start;
        end else if (finish - start != tile_part) begin
          $display("SCAN FAIL chain %0d: tile %0d holds %0d flops, tile %0d holds %0d",
                   chain, head, finish - start, SPINE_ORDER[0], tile_part);
          failures++;
        end
        tile_total[head] += finish - start;
        previous_end = finish;
      end
      if (!complete) begin
        continue;
      end
      if (length != previous_end) begin
        $display("SCAN FAIL chain %0d: scan_out after %0d flops, the last tile ends after %0d",
                 chain, length, previous_end);
        failures++;
      end
      $display("scan: chain %0d shifts through %0d flops (top %0d, then %0d in each tile)%s",
               chain, length, top_part, tile_part, length % 2 ? ", inverted" : "");
      chain_total += length;
      top_total += top_part;
    end

    // Every scan flop is on exactly one chain, at both levels. Lockup latches pass
    // data on the low phase, so they add no shift cycle.
    if (top_total != top_flops) begin
      $display("SCAN FAIL the chains hold %0d top flops, the top netlist %0d", top_total, top_flops);
      failures++;
    end
    for (int head = 0; head < TILES; head++) begin
      if (tile_total[head] != tile_flops) begin
        $display("SCAN FAIL the chains hold %0d flops of tile %0d, the tile netlist %0d",
                 tile_total[head], head, tile_flops);
        failures++;
      end
    end
    if (chain_total != total_flops) begin
      $display("SCAN FAIL the chains hold %0d flops, the netlists %0d", chain_total, total_flops);
      failures++;
    end

    // Report the result
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d flops and %0d lockup latches", CHAINS, chain_total, latches);
    end else begin
      $error("SCAN FAIL: %0d problems", failures);
    end
    $finish;
  end

endmodule
