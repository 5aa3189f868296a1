// Falconet-KVA engine testbench
`timescale 1ns / 1ps

module kva_engine_tb;

  // Limits of the case files
  localparam int MEM_WORDS = 16384;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_DESC = 64;
  localparam int MAX_BURSTS = 16;
  localparam int MAX_MICROBATCHES = 1024;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERR = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_DONE = 12'h010;
  localparam logic [11:0] REG_USERS = 12'h014;
  localparam logic [11:0] REG_DESC_BASE = 12'h020;
  localparam logic [11:0] REG_DESC_BASEH = 12'h024;
  localparam logic [11:0] REG_DESC_LEN = 12'h028;
  localparam logic [11:0] REG_DESC_COUNT = 12'h02C;
  localparam logic [11:0] REG_DESC_TAG = 12'h030;
  localparam logic [11:0] REG_DESC_PUSH = 12'h034;
  localparam logic [11:0] REG_BIAS = 12'h800;

  // ERR bits
  localparam logic [31:0] ERR_DESC_ALIGN = 32'h01;
  localparam logic [31:0] ERR_DESC_RANGE = 32'h02;
  localparam logic [31:0] ERR_AXI_RESP = 32'h04;
  localparam logic [31:0] ERR_CAND_FRAME = 32'h08;
  localparam logic [31:0] ERR_CAND_COUNT = 32'h10;
  localparam logic [31:0] ERR_QUEUE_FULL = 32'h20;
  localparam logic [31:0] ERR_TABLE_BUSY = 32'h40;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;
  logic         cand_valid;
  logic         cand_ready;
  logic [511:0] cand_data;
  logic         cand_last;
  logic         cand_user_last;
  logic         res_valid;
  logic         res_ready;
  logic [511:0] res_data;
  logic         res_last;
  logic         res_user_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  kva_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .cand_last(cand_last),
    .cand_user_last(cand_user_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_user_last(res_user_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq)
  );

  // Run settings
  string test_name;
  string case_root;
  string case_name;
  string case_path;
  string case_override;
  real   clk_period;
  real   pclk_period;
  real   pclk_phase;
  int    seed;
  int    lanes;

  // Traffic settings
  int    ar_latency_min;
  int    ar_latency_max;
  int    arready_percent;
  int    rgap_percent;
  int    cand_gap_percent;
  int    res_ready_percent;
  bit    res_stalls;
  bit    check_spacing;
  int    spacing_transition_user;
  bit    check_handover;
  bit    hold_first_reads;

  // Case data, with a marker bit above every word to see short files
  logic [32:0]  meta [0:7];
  logic [128:0] desc [0:MAX_DESC-1];
  logic [519:0] memory [0:MEM_WORDS-1];
  logic [16:0]  bias_file [0:511];
  logic [16:0]  bias2_file [0:511];
  logic [519:0] cand_beats [0:MAX_BEATS-1];
  logic [519:0] expect_beats [0:MAX_BEATS-1];
  bit           has_bias2;

  // Case summary
  int          desc_count;
  int          cand_total;
  int          expect_total;
  int          mem_words;
  int          bias2_after;
  int          users;
  int          user_desc [0:MAX_DESC-1];
  logic [39:0] user_base [0:MAX_DESC-1];
  int          user_length [0:MAX_DESC-1];
  int          user_hist_beats [0:MAX_DESC-1];
  int          desc_first_beat [0:MAX_DESC];
  int          user_first_result [0:MAX_DESC];
  int          expect_user [0:MAX_BEATS-1];
  int          expect_cand [0:MAX_BEATS-1];
  int          expect_beat [0:MAX_BEATS-1];
  logic [15:0] table_now [0:511];

  // Run state
  longint cycle;
  longint last_progress;
  longint watchdog_idle;
  longint watchdog_total;
  int     error_count;
  bit     releasing;
  int     rng_state;

  // Accepted user at which the models start again after a core reset
  int     restart_user;

  // Result messages stop after a few mismatches
  int     mismatch_count;

  // Fail and end after too many errors
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [cycle %0d, %0t] %s", cycle, $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Draw from a xorshift generator
  function automatic int unsigned random_below(int unsigned limit);
    int unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    if (limit == 0) return 0;
    return x % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit models_in_reset();
    return !rst_n && !releasing;
  endfunction

  // ---------------------------------------------------------------------
  // AXI4 read subordinate

  logic [39:0] burst_addr [0:MAX_BURSTS-1];
  int          burst_len [0:MAX_BURSTS-1];
  longint      burst_due [0:MAX_BURSTS-1];
  int          burst_head;
  int          burst_tail;
  int          burst_count;
  int          burst_beat;
  int          ar_user;
  int          ar_user_beat;
  int          ar_total;
  int          r_total;
  int          r_user_beats [0:MAX_DESC-1];
  int          inject_beat;
  int          extra_users;
  bit          arready_hold;
  bit          rdata_hold;

  // Cycles of each user's first and last read beats, and the count of edges
  // without axi_rvalid up to each, to see whether data was offered in every cycle
  longint      r_first_cycle [0:MAX_DESC-1];
  longint      r_last_cycle [0:MAX_DESC-1];
  longint      r_first_idle [0:MAX_DESC-1];
  longint      r_last_idle [0:MAX_DESC-1];
  longint      rvalid_idle_edges;

  // The memory decodes address bits 19:6 only, as a 1 MB memory repeats over the
  // address space, while ARADDR is checked in full against the descriptor's base
  always @(posedge clk) begin : axi_subordinate
    longint index;
    int expected_len;
    int remaining;
    logic [39:0] expected_addr;
    if (models_in_reset()) begin
      axi_arready <= releasing;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rresp <= 2'b00;
      burst_head <= 0;
      burst_tail <= 0;
      burst_count <= 0;
      burst_beat <= 0;
      ar_user <= restart_user;
      ar_user_beat <= 0;
      r_total <= 0;
      for (int u = 0; u < MAX_DESC; u++) r_user_beats[u] <= 0;
    end else begin
      int count_now;
      int head_now;
      int beat_now;
      int queued_before;
      count_now = burst_count;
      head_now = burst_head;
      beat_now = burst_beat;

      // Take a read beat
      if (axi_rvalid && axi_rready) begin
        last_progress <= cycle;
        r_total <= r_total + 1;
        index = (burst_addr[head_now] >> 6) + beat_now;
        for (int u = 0; u < MAX_DESC; u++) begin
          if (u < users + extra_users && index >= (user_base[u] >> 6) && index < (user_base[u] >> 6) + user_hist_beats[u]) begin
            r_user_beats[u] <= r_user_beats[u] + 1;
            if (r_user_beats[u] == 0) begin
              r_first_cycle[u] <= cycle;
              r_first_idle[u] <= rvalid_idle_edges;
            end
            if (r_user_beats[u] == user_hist_beats[u] - 1) begin
              r_last_cycle[u] <= cycle;
              r_last_idle[u] <= rvalid_idle_edges;
            end
          end
        end
        if (beat_now == burst_len[head_now]) begin
          head_now = (head_now + 1) % MAX_BURSTS;
          count_now = count_now - 1;
          beat_now = 0;
        end else begin
          beat_now = beat_now + 1;
        end
      end

      if (!axi_rvalid) rvalid_idle_edges <= rvalid_idle_edges + 1;

      // Bursts queued before this edge may send
      queued_before = count_now;

      // Check and queue a read request
      if (axi_arvalid && axi_arready) begin
        last_progress <= cycle;
        ar_total <= ar_total + 1;
        if (axi_arsize != 3'd6) fail($sformatf("ARSIZE %0d, not 6", axi_arsize));
        if (axi_arburst != 2'd1) fail($sformatf("ARBURST %0d, not INCR", axi_arburst));
        if (axi_arid != 4'd0) fail($sformatf("ARID %0d, not 0", axi_arid));
        if ({28'd0, axi_araddr[11:0]} + (axi_arlen + 1) * 64 > 4096) begin
          fail($sformatf("burst at 0x%010h with ARLEN %0d crosses 4 KB", axi_araddr, axi_arlen));
        end
        if (count_now >= 8) fail("a ninth burst outstanding");
        if (ar_user >= users + extra_users) begin
          fail($sformatf("read request at 0x%010h beyond every accepted descriptor", axi_araddr));
        end else begin
          remaining = user_hist_beats[ar_user] - ar_user_beat;
          expected_addr = user_base[ar_user] + 40'(ar_user_beat) * 64;
          expected_len = remaining > 64 ? 63 : remaining - 1;
          if (axi_araddr != expected_addr || axi_arlen != 8'(expected_len)) begin
            fail($sformatf("read request 0x%010h ARLEN %0d, expected 0x%010h ARLEN %0d (user %0d beat %0d)",
                           axi_araddr, axi_arlen, expected_addr, expected_len, ar_user, ar_user_beat));
          end
          if (ar_user_beat + axi_arlen + 1 >= user_hist_beats[ar_user]) begin
            ar_user <= ar_user + 1;
            ar_user_beat <= 0;
          end else begin
            ar_user_beat <= ar_user_beat + axi_arlen + 1;
          end
        end
        if (count_now < MAX_BURSTS) begin
          burst_addr[burst_tail] <= axi_araddr;
          burst_len[burst_tail] <= axi_arlen;
          burst_due[burst_tail] <= cycle + ar_latency_min + random_below(ar_latency_max - ar_latency_min + 1) - 1;
          burst_tail <= (burst_tail + 1) % MAX_BURSTS;
          count_now = count_now + 1;
        end
      end

      burst_head <= head_now;
      burst_count <= count_now;
      axi_arready <= releasing || (!arready_hold && chance(arready_percent));
      burst_beat <= beat_now;

      // Offer the next read beat
      if (axi_rvalid && !axi_rready) begin
        axi_rvalid <= 1'b1;
      end else if (!rdata_hold && queued_before > 0 && cycle >= burst_due[head_now] && !chance(rgap_percent)) begin
        index = (burst_addr[head_now] >> 6) + beat_now;
        axi_rvalid <= 1'b1;
        axi_rlast <= beat_now == burst_len[head_now];
        axi_rresp <= 2'b00;
        if (r_total + (axi_rvalid && axi_rready ? 1 : 0) == inject_beat) begin
          axi_rresp <= 2'b10;
        end
        if (memory[index % MEM_WORDS][519]) begin
          fail($sformatf("read of memory word %0d outside the case's memory image", index % MEM_WORDS));
          axi_rdata <= '0;
        end else begin
          axi_rdata <= memory[index % MEM_WORDS][511:0];
        end
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
      end
    end
  end

  assign axi_rid = 4'd0;

  // ---------------------------------------------------------------------
  // Candidate source

  int     cand_position;
  int     cand_limit;
  int     cand_accepted;
  longint cand_taken_cycle;

  always @(posedge clk) begin : candidate_source
    int next;
    if (models_in_reset()) begin
      cand_valid <= 1'b0;
      cand_position <= desc_first_beat[user_desc[restart_user]];
      cand_accepted <= desc_first_beat[user_desc[restart_user]];
    end else begin
      next = cand_position;
      if (cand_valid && cand_ready) begin
        last_progress <= cycle;
        next = cand_position + 1;
        cand_accepted <= cand_accepted + 1;
        cand_taken_cycle <= cycle;
      end
      if (cand_valid && !cand_ready) begin
        cand_valid <= 1'b1;
      end else if (next < cand_limit && (releasing || !chance(cand_gap_percent))) begin
        cand_valid <= 1'b1;
        cand_data <= cand_beats[next][511:0];
        cand_last <= cand_beats[next][512];
        cand_user_last <= cand_beats[next][513];
      end else begin
        cand_valid <= 1'b0;
      end
      cand_position <= next;
    end
  end

  // ---------------------------------------------------------------------
  // Result sink and checker

  int     result_index;
  int     users_done;
  int     cand_done;
  longint last_done_cycle;
  longint stall_until;
  bit     long_stall_done;
  longint long_stall_cycles;
  longint mb_first_cycle [0:MAX_MICROBATCHES-1];
  int     mb_user [0:MAX_MICROBATCHES-1];
  int     mb_count;
  int     cand_before_last_mb;
  int     results_in_apb_reset;
  longint result_cycle [0:MAX_BEATS-1];

  function automatic string head_differences(logic [511:0] got, logic [511:0] want, int beat);
    string text;
    text = "";
    for (int half = 0; half < 2; half++) begin
      for (int element = 0; element < 16; element++) begin
        if (got[256 * half + 16 * element +: 16] != want[256 * half + 16 * element +: 16]) begin
          text = {text, $sformatf(" h%0d.e%0d=%04h/%04h", 2 * beat + half, element,
                                  got[256 * half + 16 * element +: 16], want[256 * half + 16 * element +: 16])};
        end
      end
    end
    return text;
  endfunction

  always @(posedge clk) begin : result_sink
    logic [513:0] got;
    logic [513:0] want;
    int user;
    int candidate;
    if (models_in_reset()) begin
      res_ready <= releasing;
      result_index <= user_first_result[restart_user];
      users_done <= restart_user;
      cand_done <= 0;
      mb_count <= 0;
    end else begin
      if (res_valid && res_ready) begin
        last_progress <= cycle;
        if (!presetn) results_in_apb_reset <= results_in_apb_reset + 1;
        got = {res_user_last, res_last, res_data};
        if (result_index >= expect_total) begin
          fail($sformatf("result beat %0d beyond the %0d expected", result_index, expect_total));
        end else begin
          want = expect_beats[result_index][513:0];
          result_cycle[result_index] <= cycle;
          user = expect_user[result_index];
          candidate = expect_cand[result_index];
          if (got != want) begin
            mismatch_count++;
            if (mismatch_count <= 3) begin
              fail($sformatf("result beat %0d (user %0d candidate %0d beat %0d): last %0d/%0d user_last %0d/%0d, elements got/expected:%s",
                             result_index, user, candidate, expect_beat[result_index], got[512], want[512],
                             got[513], want[513], head_differences(got[511:0], want[511:0], expect_beat[result_index])));
            end else begin
              fail($sformatf("result beat %0d mismatches", result_index));
            end
          end

          // Record microbatch starts as seen at the result port
          if (expect_beat[result_index] == 0 && candidate % lanes == 0 && mb_count < MAX_MICROBATCHES) begin
            cand_before_last_mb <= cand_done;
            mb_first_cycle[mb_count] <= cycle;
            mb_user[mb_count] <= user;
            mb_count <= mb_count + 1;
            if (check_spacing && mb_count > 0 && !(releasing)) begin
              if (mb_user[mb_count - 1] == user || (user == spacing_transition_user && mb_user[mb_count - 1] == user - 1)) begin
                if (cycle - mb_first_cycle[mb_count - 1] != user_length[user] + 1) begin
                  fail($sformatf("microbatch results of user %0d candidate %0d follow the previous ones after %0d cycles, not n + 1 = %0d",
                                 user, candidate, cycle - mb_first_cycle[mb_count - 1], user_length[user] + 1));
                end
              end
            end
          end
          if (want[512]) begin
            cand_done <= cand_done + 1;
            last_done_cycle <= cycle;
          end
          if (want[513]) users_done <= users_done + 1;
        end
        result_index <= result_index + 1;
      end

      // Choose res_ready for the next cycle
      if (res_stalls) begin
        if (!long_stall_done && result_index >= 6) begin
          long_stall_done <= 1'b1;
          stall_until <= cycle + long_stall_cycles;
          note($sformatf("result stall of %0d cycles (10 us) starts", long_stall_cycles));
          res_ready <= 1'b0;
        end else if (cycle < stall_until) begin
          res_ready <= 1'b0;
        end else if (chance(1)) begin
          stall_until <= cycle + 1 + random_below(600);
          res_ready <= 1'b0;
        end else begin
          res_ready <= chance(res_ready_percent);
        end
      end else begin
        res_ready <= releasing || chance(res_ready_percent);
      end
    end
  end

  // Print where the traffic stands
  function automatic void show_state();
    note($sformatf("state: %0d of %0d result beats, %0d of %0d candidate beats taken, %0d read requests, %0d read beats, %0d bursts open",
                   result_index, expect_total, cand_position, cand_total, ar_total, r_total, burst_count));
    note($sformatf("state: arvalid %0b arready %0b rvalid %0b rready %0b cand_valid %0b cand_ready %0b res_valid %0b res_ready %0b",
                   axi_arvalid, axi_arready, axi_rvalid, axi_rready, cand_valid, cand_ready, res_valid, res_ready));
  endfunction

  // Clock cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - last_progress > watchdog_idle) begin
      show_state();
      fail($sformatf("watchdog: nothing moved for %0d cycles", watchdog_idle));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (cycle > watchdog_total) begin
      show_state();
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_total));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ---------------------------------------------------------------------
  // Port assertions

  // Handshake outputs fall with rst_n, so nothing is transferred in reset
  assert property (@(posedge clk) !rst_n |-> !axi_arvalid && !axi_rready && !cand_ready && !res_valid)
    else fail("a handshake output is high while rst_n is low");

  assert property (@(posedge clk) !rst_n |-> !(axi_arvalid && axi_arready) && !(axi_rvalid && axi_rready)
                                           && !(cand_valid && cand_ready) && !(res_valid && res_ready))
    else fail("a transfer completed while rst_n is low");

  // Valid stays up, with its payload, until ready
  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_arvalid && !axi_arready |=> axi_arvalid
                   && $stable({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid}))
    else fail("read request changed or withdrawn before axi_arready");

  assert property (@(posedge clk) disable iff (!rst_n)
                   res_valid && !res_ready |=> res_valid && $stable({res_data, res_last, res_user_last}))
    else fail("result beat changed or withdrawn before res_ready");

  assert property (@(posedge clk) disable iff (!rst_n)
                   axi_rvalid && !axi_rready |=> axi_rvalid && $stable({axi_rdata, axi_rlast, axi_rresp}))
    else fail("bench: read beat changed before axi_rready");

  assert property (@(posedge clk) disable iff (!rst_n)
                   cand_valid && !cand_ready |=> cand_valid && $stable({cand_data, cand_last, cand_user_last}))
    else fail("bench: candidate beat changed before cand_ready");

  // Completion signals only in the access phase
  assert property (@(posedge pclk) disable iff (!presetn) apb_pready |-> apb_psel && apb_penable)
    else fail("apb_pready outside an access phase");

  assert property (@(posedge pclk) disable iff (!presetn) apb_pslverr |-> apb_psel && apb_penable && apb_pready)
    else fail("apb_pslverr outside the last cycle of an access");

  assert property (@(posedge pclk) disable iff (!presetn) apb_psel && apb_penable && !apb_pready |=> apb_psel && apb_penable
                   && $stable({apb_paddr, apb_pwrite, apb_pwdata}))
    else fail("bench: APB access changed before apb_pready");

  // ---------------------------------------------------------------------
  // APB requester

  bit apb_locked;
  int apb_timeout;
  realtime apb_end_time;

  task automatic apb_lock();
    while (apb_locked) @(posedge pclk);
    apb_locked = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_locked = 1'b0;
  endtask

  // Start an access in the cycle after the current pclk edge
  task automatic apb_access_now(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output bit error);
    int waits;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? write_data : 32'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > apb_timeout) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_end_time = $realtime;
    last_progress = cycle;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    apb_lock();
    if ($realtime != apb_end_time) @(posedge pclk);
    apb_access_now(write, address, write_data, read_data, error);
    apb_unlock();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, 32'h0, data, error);
  endtask

  // Checked accesses
  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h ended with apb_pslverr", data, address));
  endtask

  task automatic write_rejected(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (!error) fail($sformatf("write of 0x%08h to 0x%03h ended without apb_pslverr", data, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) != value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                               what, address, data, value, mask));
  endtask

  task automatic read_rejected(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error) fail($sformatf("read of 0x%03h ended without apb_pslverr", address));
  endtask

  // irq follows a change within three pclk cycles; the sample after the fourth edge shows the third
  task automatic expect_irq(input bit level, input string what);
    repeat (4) @(posedge pclk);
    if (irq !== level) fail($sformatf("irq is %0b, expected %0b (%s)", irq, level, what));
  endtask

  // ---------------------------------------------------------------------
  // Case loading

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_file_check(string file, output bit ok);
    ok = file_exists({case_path, "/", file});
    if (!ok) fail($sformatf("case file %s/%s is missing", case_path, file));
  endtask

  task automatic load_case();
    bit ok;
    int beats;
    int user;
    int candidate;
    int beat;
    case_path = {case_root, "/", case_name};
    note($sformatf("loading case %s", case_path));
    for (int i = 0; i < 8; i++) meta[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_DESC; i++) desc[i] = {1'b1, 128'h0};
    for (int i = 0; i < MEM_WORDS; i++) memory[i] = {1'b1, 519'h0};
    for (int i = 0; i < 512; i++) bias_file[i] = {1'b1, 16'h0};
    for (int i = 0; i < 512; i++) bias2_file[i] = {1'b1, 16'h0};
    for (int i = 0; i < MAX_BEATS; i++) cand_beats[i] = {1'b1, 519'h0};
    for (int i = 0; i < MAX_BEATS; i++) expect_beats[i] = {1'b1, 519'h0};

    // Read every file
    load_file_check("meta.hex", ok);
    if (!ok) return;
    $readmemh({case_path, "/meta.hex"}, meta);
    load_file_check("desc.hex", ok);
    if (ok) $readmemh({case_path, "/desc.hex"}, desc);
    load_file_check("mem.hex", ok);
    if (ok) $readmemh({case_path, "/mem.hex"}, memory);
    load_file_check("bias.hex", ok);
    if (ok) $readmemh({case_path, "/bias.hex"}, bias_file);
    load_file_check("cand.hex", ok);
    if (ok) $readmemh({case_path, "/cand.hex"}, cand_beats);
    load_file_check("expect.hex", ok);
    if (ok) $readmemh({case_path, "/expect.hex"}, expect_beats);
    has_bias2 = file_exists({case_path, "/bias2.hex"});
    if (has_bias2) $readmemh({case_path, "/bias2.hex"}, bias2_file);

    // Check the counts against the files
    for (int i = 0; i < 8; i++) if (meta[i][32]) fail("meta.hex has fewer than 8 words");
    desc_count = meta[0][31:0];
    cand_total = meta[1][31:0];
    expect_total = meta[2][31:0];
    mem_words = meta[3][31:0];
    bias2_after = meta[4][31:0] == 32'hFFFF_FFFF ? -1 : int'(meta[4][31:0]);
    if (desc_count < 1 || desc_count > MAX_DESC) fail($sformatf("meta.hex: %0d descriptors", desc_count));
    if (cand_total < 1 || cand_total >= MAX_BEATS) fail($sformatf("meta.hex: %0d candidate beats", cand_total));
    if (expect_total < 1 || expect_total >= MAX_BEATS) fail($sformatf("meta.hex: %0d result beats", expect_total));
    if (mem_words < 1 || mem_words > MEM_WORDS) fail($sformatf("meta.hex: %0d memory words", mem_words));
    if (error_count > 0) return;
    if (desc[desc_count - 1][128] || (desc_count < MAX_DESC && !desc[desc_count][128])) fail("desc.hex length differs from meta.hex");
    if (cand_beats[cand_total - 1][519] || !cand_beats[cand_total][519]) fail("cand.hex length differs from meta.hex");
    if (expect_beats[expect_total - 1][519] || !expect_beats[expect_total][519]) fail("expect.hex length differs from meta.hex");
    if (memory[mem_words - 1][519] || (mem_words < MEM_WORDS && !memory[mem_words][519])) fail("mem.hex length differs from meta.hex");
    if (bias_file[511][16]) fail("bias.hex holds fewer than 512 entries");
    if (has_bias2 && bias2_file[511][16]) fail("bias2.hex holds fewer than 512 entries");
    if (has_bias2 != (bias2_after >= 0)) fail("bias2.hex and meta.hex word 4 disagree");

    // List the accepted users
    users = 0;
    beats = 0;
    for (int d = 0; d < desc_count; d++) begin
      desc_first_beat[d] = beats;
      beats += desc[d][31:0];
      if (!desc[d][120]) begin
        user_desc[users] = d;
        user_base[users] = desc[d][119:80];
        user_length[users] = desc[d][79:64];
        user_hist_beats[users] = 8 * ((desc[d][79:64] + 1) / 2);
        users++;
      end
    end
    desc_first_beat[desc_count] = beats;
    if (beats != cand_total) fail($sformatf("desc.hex gives %0d candidate beats, meta.hex %0d", beats, cand_total));

    // Index the expected results
    user = 0;
    candidate = 0;
    beat = 0;
    user_first_result[0] = 0;
    for (int i = 0; i < expect_total; i++) begin
      expect_user[i] = user;
      expect_cand[i] = candidate;
      expect_beat[i] = beat;
      beat++;
      if (expect_beats[i][512]) begin
        if (beat != 4) fail($sformatf("expect.hex beat %0d: res_last on beat %0d of a result", i, beat));
        beat = 0;
        candidate++;
      end
      if (expect_beats[i][513]) begin
        if (!expect_beats[i][512]) fail($sformatf("expect.hex beat %0d: res_user_last without res_last", i));
        user++;
        candidate = 0;
        user_first_result[user] = i + 1;
      end
    end
    if (user != users) fail($sformatf("expect.hex ends %0d users, desc.hex accepts %0d", user, users));
    note($sformatf("case %s: %0d descriptors, %0d users, %0d candidate beats, %0d result beats, %0d memory words",
                   case_name, desc_count, users, cand_total, expect_total, mem_words));
    if (has_bias2) note($sformatf("second bias table after descriptor %0d", bias2_after));
  endtask

  // ---------------------------------------------------------------------
  // Register sequences

  // Write the whole table, or only the entries that change
  task automatic write_bias_table(input bit second, input bit changes_only);
    logic [15:0] value;
    int written;
    written = 0;
    for (int i = 0; i < 512; i++) begin
      value = second ? bias2_file[i][15:0] : bias_file[i][15:0];
      if (!changes_only || value != table_now[i]) begin
        write_ok(REG_BIAS + 12'(4 * i), {16'h0, value});
        table_now[i] = value;
        written++;
      end
    end
    note($sformatf("bias table %0d written, %0d entries", second ? 2 : 1, written));
  endtask

  task automatic wait_queue_room();
    logic [31:0] status;
    forever begin
      read_ok(REG_STATUS, status);
      if (status[4:2] > 4) fail($sformatf("STATUS queue level %0d", status[4:2]));
      if (status[1] != (status[4:2] == 4)) fail($sformatf("STATUS queue full %0b at level %0d", status[1], status[4:2]));
      if (!status[1]) break;
      repeat (10) @(posedge pclk);
    end
  endtask

  // Push one descriptor of the case
  task automatic push_descriptor(input int d, input bit wait_room, output bit error);
    logic [127:0] word;
    logic [39:0] base;
    word = desc[d][127:0];
    base = word[119:80];
    if (wait_room && !word[120]) wait_queue_room();
    // A misaligned base is refused at DESC_BASE, and no push follows because it would take the previous base
    if (word[121]) begin
      apb_write(REG_DESC_BASE, base[31:0], error);
      if (!error) fail($sformatf("descriptor %0d: misaligned DESC_BASE 0x%08h accepted", d, base[31:0]));
      note($sformatf("descriptor %0d: misaligned base rejected", d));
      return;
    end
    write_ok(REG_DESC_BASE, base[31:0]);
    write_ok(REG_DESC_BASEH, {24'h0, base[39:32]});
    write_ok(REG_DESC_LEN, {16'h0, word[79:64]});
    write_ok(REG_DESC_COUNT, {16'h0, word[63:48]});
    write_ok(REG_DESC_TAG, {16'h0, word[47:32]});
    apb_write(REG_DESC_PUSH, 32'h1, error);
    if (error && !word[120]) fail($sformatf("descriptor %0d (n %0d, count %0d): push rejected", d, word[79:64], word[63:48]));
    if (!error && word[120]) fail($sformatf("descriptor %0d (n %0d, count %0d): push accepted", d, word[79:64], word[63:48]));
    note($sformatf("descriptor %0d pushed: n %0d, count %0d, base 0x%010h, %s", d, word[79:64], word[63:48], base,
                   error ? "rejected" : "accepted"));
  endtask

  bit push_abort;
  bit push_running;
  int push_next;

  task automatic push_from(input int first);
    bit error;
    push_running = 1'b1;
    for (int d = first; d < desc_count && !push_abort; d++) begin
      push_descriptor(d, 1'b1, error);
      push_next = d + 1;
    end
    push_running = 1'b0;
  endtask

  // Count the accepted users before a descriptor
  function automatic int users_before(int d);
    int count;
    count = 0;
    for (int i = 0; i < d; i++) if (!desc[i][120]) count++;
    return count;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_results(int count);
    while (result_index < count) begin
      @(posedge clk);
    end
  endtask

  // Run the case from its first push to its last result
  task automatic run_case(input bit write_table);
    if (write_table) write_bias_table(1'b0, 1'b0);
    push_abort = 1'b0;
    push_next = 0;
    cand_limit = has_bias2 ? desc_first_beat[bias2_after + 1] : cand_total;
    fork
      push_from(0);
    join_none
    if (has_bias2) begin
      while (users_done < users_before(bias2_after + 1)) @(posedge clk);
      note($sformatf("results of descriptor %0d are back", bias2_after));
      write_bias_table(1'b1, 1'b1);
      cand_limit = cand_total;
    end
    wait_results(expect_total);
    while (push_running) @(posedge clk);
  endtask

  // Progress report
  int progress_step;
  always @(posedge clk) begin
    if (expect_total > 0 && result_index >= progress_step && progress_step > 0) begin
      note($sformatf("results %0d of %0d beats, %0d users done", result_index, expect_total, users_done));
      progress_step <= progress_step + (expect_total + 3) / 4;
    end
  end

  // Final checks of every run
  task automatic finish_checks(input logic [31:0] err_expected, input int users_expected);
    logic [31:0] data;
    wait_cycles(300);
    if (result_index != expect_total) fail($sformatf("%0d of %0d result beats received", result_index, expect_total));
    if (cand_position != cand_total) fail($sformatf("%0d of %0d candidate beats accepted", cand_position, cand_total));
    if (ar_user < users) fail($sformatf("read requests issued for %0d of %0d users", ar_user, users));
    for (int u = 0; u < users; u++) begin
      if (r_user_beats[u] != user_hist_beats[u]) begin
        fail($sformatf("user %0d: %0d of %0d history beats read", u, r_user_beats[u], user_hist_beats[u]));
      end
    end
    read_expect(REG_ERR, 32'hFFFF_FFFF, err_expected, "ERR at the end");
    read_expect(REG_USERS, 32'hFFFF_FFFF, users_expected, "USERS at the end");
    read_expect(REG_DONE, 32'hFFFF_FFFF, 32'h1, "DONE at the end");
    read_expect(REG_STATUS, 32'h0000_031F, 32'h0, "STATUS when idle");
  endtask

  // ---------------------------------------------------------------------
  // Reset helpers

  // Release rst_n at a clk edge; the models offer traffic in that very cycle
  task automatic release_core_reset();
    @(negedge clk);
    releasing = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    releasing = 1'b0;
    note("rst_n released");
  endtask

  // Drop rst_n between clk edges
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    note("rst_n asserted");

    // Check the handshake outputs between edges, before the synchronizer has seen the reset
    #(clk_period * 0.2);
    if (axi_arvalid || axi_rready || cand_ready || res_valid) begin
      fail($sformatf("handshake outputs arvalid %0b rready %0b cand_ready %0b res_valid %0b still high after rst_n fell",
                     axi_arvalid, axi_rready, cand_ready, res_valid));
    end
  endtask

  // Pulse rst_n across a single clk edge; the handshake outputs must stay low
  // until the synchronizer has released the core, two edges after the rise
  task automatic pulse_core_reset();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    note("rst_n pulsed low across one clk edge");
    for (int edge_count = 0; edge_count < 3; edge_count++) begin
      #(clk_period * 0.2);
      if (axi_arvalid || axi_rready || cand_ready || res_valid) begin
        fail($sformatf("handshake outputs arvalid %0b rready %0b cand_ready %0b res_valid %0b high %0d edges after a short rst_n pulse",
                       axi_arvalid, axi_rready, cand_ready, res_valid, edge_count));
      end
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs

  task automatic configure(string name);
    ar_latency_min = 150;
    ar_latency_max = 150;
    arready_percent = 100;
    rgap_percent = 0;
    cand_gap_percent = 0;
    res_ready_percent = 100;
    res_stalls = 1'b0;
    check_spacing = 1'b0;
    spacing_transition_user = -1;
    check_handover = 1'b0;
    hold_first_reads = 1'b0;
    inject_beat = -1;
    case_name = name;

    // Run APB at 2.5 ns to shorten the 512 bias writes, except where the APB reset and
    // the reset window are tested
    pclk_period = name == "reset_apb" || name == "reset_window" ? 10.0 : 2.5;
    case (name)
      "workload": begin
        check_spacing = 1'b1;
        check_handover = 1'b1;
      end
      "user_change": begin
        check_spacing = 1'b1;
        spacing_transition_user = 1;
        check_handover = 1'b1;
      end
      "stall": begin
        ar_latency_min = 1;
        ar_latency_max = 400;
        rgap_percent = 20;
        cand_gap_percent = 40;
        res_ready_percent = 60;
        res_stalls = 1'b1;
      end
      "short": begin
        ar_latency_min = 10;
        ar_latency_max = 10;
        check_handover = 1'b1;
        hold_first_reads = 1'b1;
      end
      "reset_core", "reset_apb": begin
        case_name = "reset";
        ar_latency_min = 20;
        ar_latency_max = 200;
      end
      "errors", "bias": begin
        ar_latency_min = 20;
        ar_latency_max = 100;
      end
      "reset_window": begin
        case_name = "short";
      end
      "random", "registers": begin
        if (name == "registers") case_name = "short";
        ar_latency_min = 1;
        ar_latency_max = 300;
        arready_percent = 50;
        rgap_percent = 30;
        cand_gap_percent = 30;
        res_ready_percent = 50;
      end
      default: begin
        fail($sformatf("unknown test %s", name));
      end
    endcase
  endtask

  // Hold read data back until both of the first users' requests are in, then
  // offer it in every cycle, so that the second user's first beat waits at the
  // first user's end
  task automatic hold_reads_for_two_users();
    longint deadline;
    rdata_hold = 1'b1;
    while (ar_total == 0) @(posedge clk);
    deadline = cycle + 5000;
    while (ar_total < 2 && cycle < deadline) @(posedge clk);
    if (ar_total < 2) fail("user 1's read request was not issued within 5000 cycles while user 0 waited for data");
    wait_cycles(10);
    note("read requests of users 0 and 1 accepted, read data offered in every cycle");
    rdata_hold = 1'b0;
  endtask

  // At a user's end axi_rready falls one beat early, so the next user's first
  // beat is taken two cycles after the last beat of the one before
  task automatic check_read_handover(input int first, input int second);
    longint gap;
    if (r_user_beats[first] != user_hist_beats[first] || r_user_beats[second] == 0) begin
      fail($sformatf("bench: users %0d and %0d were not both read, so the hand-over was not measured", first, second));
      return;
    end
    if (r_first_idle[second] != r_last_idle[first]) begin
      fail($sformatf("bench: axi_rvalid fell between users %0d and %0d, so the hand-over was not measured at full rate",
                     first, second));
      return;
    end
    gap = r_first_cycle[second] - r_last_cycle[first];
    note($sformatf("read hand-over: user %0d's first beat taken %0d cycles after user %0d's last, with axi_rvalid high throughout",
                   second, gap, first));
    if (gap != 2) begin
      fail($sformatf("user %0d's first read beat was taken %0d cycles after user %0d's last with axi_rvalid high throughout, not 2",
                     second, gap, first));
    end
  endtask

  task automatic test_standard();
    if (hold_first_reads) begin
      fork
        hold_reads_for_two_users();
      join_none
    end
    run_case(1'b1);
    finish_checks(32'h0, users);
    if (check_handover) check_read_handover(0, 1);
  endtask

  task automatic test_workload();
    real rate;
    run_case(1'b1);
    finish_checks(32'h0, users);
    if (check_handover) check_read_handover(0, 1);

    // Count whole microbatch periods, from the first result to the first beat of the last microbatch
    if (mb_count > 1 && mb_first_cycle[mb_count - 1] > mb_first_cycle[0]) begin
      rate = 1000.0 * real'(cand_before_last_mb) / real'(mb_first_cycle[mb_count - 1] - mb_first_cycle[0]);
      $display("FIGURE candidates_per_kcycle %0.3f", rate);
      note($sformatf("%0d candidates in %0d microbatches, results from cycle %0d to %0d", cand_done, mb_count,
                     mb_first_cycle[0], last_done_cycle));
    end else begin
      fail("no throughput measured");
    end
  endtask

  // Bias-table write during a microbatch is refused, and the result proves the table kept
  task automatic test_bias();
    bit error;
    int entry;
    logic [15:0] value;
    write_bias_table(1'b0, 1'b0);
    push_abort = 1'b0;
    cand_limit = desc_first_beat[bias2_after + 1];
    fork
      push_from(0);
    join_none

    // Wait until descriptor 0's history and candidates are in, so its first microbatch runs
    while (r_user_beats[0] < user_hist_beats[0] || cand_accepted < desc_first_beat[1]) @(posedge clk);
    wait_cycles(40);
    if (result_index != 0) fail("bench: results already back before the busy-table write");
    entry = 64 * 2 + 1;
    value = table_now[entry] ^ 16'h1234;
    apb_write(REG_BIAS + 12'(4 * entry), {16'h0, value}, error);
    if (!error) fail("BIAS write during a microbatch ended without apb_pslverr");
    if (result_index != 0) fail("bench: results came back before the busy-table write completed, so it may not have been in flight");
    note("BIAS write while busy refused");
    read_expect(REG_ERR, 32'hFFFF_FFFF, ERR_TABLE_BUSY, "ERR after the busy-table write");
    write_ok(REG_ERR, ERR_TABLE_BUSY);
    read_expect(REG_ERR, 32'hFFFF_FFFF, 32'h0, "ERR after clearing table_busy");

    // Apply the second table while idle
    while (users_done < users_before(bias2_after + 1)) @(posedge clk);
    note($sformatf("results of descriptor %0d are back", bias2_after));
    write_bias_table(1'b1, 1'b1);
    cand_limit = cand_total;
    wait_results(expect_total);
    while (push_running) @(posedge clk);
    finish_checks(32'h0, users);
  endtask

  // A candidate beyond the count sets ERR.cand_count as soon as it arrives. The
  // bench allows 16 cycles from its eighth beat to the start of the ERR read, for
  // the pin register, beats still queued for the 256-bit tile path at two cycles
  // each, and the framing and register stages.
  localparam int CAND_COUNT_CYCLES = 16;

  // Watch irq for its first rise
  bit     irq_watch;
  longint irq_rise_cycle;

  always @(posedge clk) begin
    if (irq_watch && irq && irq_rise_cycle < 0) irq_rise_cycle <= cycle;
  end

  // The user of a count of one whose second well-framed candidate carries its end
  function automatic int beyond_count_user();
    int d;
    int b;
    for (int u = 0; u < users; u++) begin
      d = user_desc[u];
      b = desc_first_beat[d];
      if (desc[d][63:48] == 16'd1 && desc_first_beat[d + 1] - b == 16 && cand_beats[b + 7][513:512] == 2'b01
          && cand_beats[b + 15][513:512] == 2'b11) return u;
    end
    return -1;
  endfunction

  // Move that user's end onto a copy of the candidate beyond the count, sent
  // later, so that the error has to show before the user ends
  task automatic delay_user_end(input int user);
    int d;
    int b;
    d = user_desc[user];
    b = desc_first_beat[d] + 16;
    for (int i = cand_total - 1; i >= b; i--) cand_beats[i + 8] = cand_beats[i];
    for (int i = 0; i < 8; i++) cand_beats[b + i] = cand_beats[b - 8 + i];
    cand_beats[b - 1][513] = 1'b0;
    cand_total += 8;
    for (int i = d + 1; i <= desc_count; i++) desc_first_beat[i] += 8;
  endtask

  // A candidate beyond the count sets ERR.cand_count and irq long before the user's end
  task automatic check_beyond_count(input int user);
    int first_beat;
    int irq_cycles;
    longint taken;

    first_beat = desc_first_beat[user_desc[user]];

    // Users with too few candidates have ended by now
    @(negedge clk);
    while (cand_accepted < first_beat) @(negedge clk);
    wait_cycles(CAND_COUNT_CYCLES);
    read_expect(REG_ERR, ERR_CAND_COUNT, ERR_CAND_COUNT, "ERR.cand_count after users with too few candidates");
    write_ok(REG_ERR, ERR_CAND_COUNT);
    read_expect(REG_ERR, ERR_CAND_COUNT, 32'h0, "ERR.cand_count after write-one-to-clear");
    write_ok(REG_IRQ_EN, ERR_CAND_COUNT);
    expect_irq(1'b0, "cand_count alone enabled and clear");

    // The first candidate reaches the count of one and its result leaves
    cand_limit = first_beat + 8;
    while (users_done <= user) @(posedge clk);
    read_expect(REG_ERR, ERR_CAND_COUNT, 32'h0, "ERR.cand_count after a candidate within the count");
    expect_irq(1'b0, "after a candidate within the count");

    // The second candidate is beyond the count, and the user's end is held back
    irq_rise_cycle = -1;
    irq_watch = 1'b1;
    send_candidates(first_beat + 16, taken);
    note($sformatf("user %0d: candidate beyond the count taken, the user's end held back", user));
    while (cycle < taken + CAND_COUNT_CYCLES) @(posedge clk);
    read_expect(REG_ERR, ERR_CAND_COUNT, ERR_CAND_COUNT,
                $sformatf("ERR.cand_count read from %0d cycles after a candidate beyond the count", CAND_COUNT_CYCLES));
    while (cycle < taken + 200) @(posedge clk);
    irq_watch = 1'b0;
    if (cand_accepted != first_beat + 16) fail("bench: the user's end was not held back");

    // irq follows a change within three pclk cycles
    irq_cycles = CAND_COUNT_CYCLES + int'(4.0 * pclk_period / clk_period + 0.999);
    if (irq_rise_cycle < 0) begin
      fail("irq with cand_count enabled stayed low for 200 cycles after a candidate beyond the count");
    end else begin
      note($sformatf("irq rose %0d cycles after the candidate beyond the count", irq_rise_cycle - taken));
      if (irq_rise_cycle - taken > irq_cycles) begin
        fail($sformatf("irq rose %0d cycles after a candidate beyond the count, later than %0d", irq_rise_cycle - taken, irq_cycles));
      end
    end
    read_expect(REG_ERR, ERR_CAND_COUNT, ERR_CAND_COUNT, "ERR.cand_count 200 cycles after a candidate beyond the count");

    // Send the user's end
    write_ok(REG_IRQ_EN, 32'h7F);
    cand_limit = cand_total;
    note($sformatf("user %0d: the user's end sent", user));
  endtask

  // Rejected pushes, an error response, malformed candidates, irq and a full queue
  task automatic test_errors();
    bit error;
    logic [31:0] data;
    logic [31:0] reason;
    int level;
    int pushed;
    int last_user;
    int beyond_user;

    beyond_user = beyond_count_user();
    if (beyond_user < 0) fail("bench: the case has no user of count one with a candidate beyond it");
    else delay_user_end(beyond_user);

    write_ok(REG_IRQ_EN, 32'h7F);
    expect_irq(1'b0, "nothing pending");
    write_bias_table(1'b0, 1'b0);

    // Inject a SLVERR on the fifth history beat of the last user
    last_user = users - 1;
    inject_beat = 0;
    for (int u = 0; u < last_user; u++) inject_beat += user_hist_beats[u];
    inject_beat += 4;

    // Rejections first, candidates held back so that ERR holds nothing else
    cand_limit = desc_first_beat[1];
    for (int d = 0; d < desc_count && (d == 0 || desc[d][120]); d++) begin
      push_descriptor(d, 1'b0, error);
      if (desc[d][120]) begin
        reason = desc[d][121] ? ERR_DESC_ALIGN : ERR_DESC_RANGE;
        read_expect(REG_ERR, 32'hFFFF_FFFF, reason, $sformatf("ERR after rejected descriptor %0d", d));
        expect_irq(1'b1, "ERR bit enabled");
        write_ok(REG_ERR, 32'h0);
        read_expect(REG_ERR, 32'hFFFF_FFFF, reason, "ERR after writing zeros");
        write_ok(REG_ERR, reason);
        read_expect(REG_ERR, 32'hFFFF_FFFF, 32'h0, "ERR after write-one-to-clear");
        expect_irq(1'b0, "ERR cleared");
      end
      push_next = d + 1;
    end

    // The rest run as usual, apart from the user's end held back
    cand_limit = beyond_user >= 0 ? desc_first_beat[user_desc[beyond_user]] : cand_total;
    push_abort = 1'b0;
    fork
      push_from(push_next);
    join_none
    if (beyond_user >= 0) check_beyond_count(beyond_user);
    while (r_total <= inject_beat) @(posedge clk);
    note("SLVERR response given");
    wait_results(expect_total);
    while (push_running) @(posedge clk);
    finish_checks(ERR_AXI_RESP | ERR_CAND_FRAME | ERR_CAND_COUNT, users);

    // irq follows each enable
    expect_irq(1'b1, "axi_resp, cand_frame and cand_count enabled");
    write_ok(REG_IRQ_EN, 32'h0);
    expect_irq(1'b0, "nothing enabled");
    write_ok(REG_IRQ_EN, 32'h100);
    expect_irq(1'b1, "DONE enabled");
    write_ok(REG_DONE, 32'h1);
    read_expect(REG_DONE, 32'hFFFF_FFFF, 32'h0, "DONE after write-one-to-clear");
    expect_irq(1'b0, "DONE cleared");
    write_ok(REG_IRQ_EN, ERR_AXI_RESP);
    expect_irq(1'b1, "axi_resp enabled");
    write_ok(REG_ERR, ERR_CAND_FRAME | ERR_CAND_COUNT);
    read_expect(REG_ERR, 32'hFFFF_FFFF, ERR_AXI_RESP, "ERR after clearing the candidate bits");
    expect_irq(1'b1, "axi_resp still set");
    write_ok(REG_ERR, ERR_AXI_RESP);
    expect_irq(1'b0, "ERR cleared");

    // Fill the queue with copies of the first user, no candidates follow
    write_ok(REG_IRQ_EN, ERR_QUEUE_FULL);
    pushed = 0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      read_ok(REG_STATUS, data);
      level = data[4:2];
      user_base[users + extra_users] = user_base[0];
      user_length[users + extra_users] = user_length[0];
      user_hist_beats[users + extra_users] = user_hist_beats[0];
      write_ok(REG_DESC_BASE, user_base[0][31:0]);
      write_ok(REG_DESC_BASEH, {24'h0, user_base[0][39:32]});
      write_ok(REG_DESC_LEN, user_length[0]);
      write_ok(REG_DESC_COUNT, 32'h1);
      extra_users++;
      apb_write(REG_DESC_PUSH, 32'h1, error);
      if (error) begin
        extra_users--;
        if (level != 4 || !data[1]) fail($sformatf("push refused at queue level %0d, full %0b", level, data[1]));
        read_expect(REG_ERR, 32'hFFFF_FFFF, ERR_QUEUE_FULL, "ERR after a push to a full queue");
        expect_irq(1'b1, "queue_full enabled");
        note($sformatf("push refused with a full queue after %0d more pushes", pushed));
        break;
      end
      pushed++;
    end
    if (pushed >= 12) fail("the queue never filled");
    wait_cycles(200);
  endtask

  // rst_n alone, mid-fetch and mid-candidate, then the whole case again
  task automatic core_reset_event(input string where);
    logic [31:0] data;
    bit error;

    // Stop pushing, and leave a STATUS read outstanding as rst_n falls
    note($sformatf("rst_n goes low %s after %0d result beats and %0d candidate beats", where, result_index, cand_accepted));
    push_abort = 1'b1;
    while (push_running) @(posedge clk);
    apb_lock();
    @(posedge pclk);
    fork
      begin
        apb_access_now(1'b0, REG_STATUS, 32'h0, data, error);
        if (!error) fail("STATUS read outstanding at rst_n ended without apb_pslverr");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        assert_core_reset();
      end
    join
    apb_unlock();

    // Core registers refuse accesses in reset, and a write has no effect
    write_rejected(REG_BIAS + 12'(4 * 1), 32'h0000_7F00 ^ {16'h0, table_now[1]});
    write_rejected(REG_DESC_PUSH, 32'h1);
    read_rejected(REG_USERS);
    read_expect(REG_ID, 32'hFFFF_0000, 32'h4B56_0000, "ID during core reset");
    wait_cycles(15);
    release_core_reset();

    // Core state is back to idle
    wait_cycles(20);
    read_expect(REG_ERR, 32'hFFFF_FFFF, 32'h0, "ERR after rst_n");
    read_expect(REG_STATUS, 32'h0000_031E, 32'h0, "STATUS after rst_n");
    read_expect(REG_USERS, 32'hFFFF_FFFF, 32'h0, "USERS after rst_n");
  endtask

  // Drop rst_n half a cycle after a given edge and hold it low for a number of edges
  task automatic core_reset_after(input longint edge_cycle, input int hold);
    @(negedge clk);
    while (cycle <= edge_cycle) @(negedge clk);
    if (cycle != edge_cycle + 1) fail($sformatf("bench: rst_n was due after cycle %0d, but cycle %0d has passed", edge_cycle, cycle - 1));
    rst_n = 1'b0;
    #(clk_period * 0.2);
    if (axi_arvalid || axi_rready || cand_ready || res_valid) begin
      fail($sformatf("handshake outputs arvalid %0b rready %0b cand_ready %0b res_valid %0b still high after rst_n fell",
                     axi_arvalid, axi_rready, cand_ready, res_valid));
    end
    repeat (hold - 1) @(posedge clk);
    release_core_reset();
  endtask

  // Push one user and wait until its history is in
  task automatic fetch_user(input int user);
    bit error;
    push_descriptor(user_desc[user], 1'b0, error);
    while (r_user_beats[user] < user_hist_beats[user]) @(posedge clk);
    wait_cycles(20);
  endtask

  // Offer candidate beats up to a limit and give the cycle of the last handshake
  task automatic send_candidates(input int limit, output longint taken);
    cand_limit = limit;
    @(negedge clk);
    while (cand_accepted < limit) @(negedge clk);
    taken = cand_taken_cycle;
  endtask

  // The first user short enough to sweep cheaply whose count fills every lane
  function automatic int sweep_user();
    for (int u = 0; u < users; u++) begin
      if (user_length[u] <= 64 && int'(desc[user_desc[u]][63:48]) >= lanes) return u;
    end
    return -1;
  endfunction

  // Hold the source at the restart point, since it starts again from there after a reset
  function automatic void hold_candidates();
    cand_limit = desc_first_beat[user_desc[restart_user]];
  endfunction

  // A short idle reset that brings the models back to restart_user
  task automatic rewind_models();
    hold_candidates();
    assert_core_reset();
    wait_cycles(1);
    release_core_reset();
    wait_cycles(20);
  endtask

  int sweep_points;

  // One point of the sweep: fetch the user, send LANES candidates so that one
  // microbatch starts, and drop rst_n a number of cycles after the last candidate
  // beat. The user then runs whole and every result is checked, and an idle reset
  // brings the models back for the next point.
  task automatic sweep_point(input int user, input int offset, input int hold);
    int beats_out;
    longint taken;

    fetch_user(user);
    send_candidates(desc_first_beat[user_desc[user]] + 8 * lanes, taken);
    hold_candidates();
    core_reset_after(taken + offset, hold);
    beats_out = result_index - user_first_result[user];
    note($sformatf("reset sweep point %0d: rst_n fell %0d cycles after the last candidate beat, held %0d cycles, %0d result beats out",
                   sweep_points, offset, hold, beats_out));
    wait_cycles(20);

    // Run the user whole after the reset
    fetch_user(user);
    send_candidates(desc_first_beat[user_desc[user] + 1], taken);
    while (result_index < user_first_result[user + 1]) @(posedge clk);
    sweep_points++;
    rewind_models();
  endtask

  // Sweep rst_n across the end of one microbatch with the design's assertions on
  task automatic reset_sweep(input int user);
    int first_beat;
    int first_result;
    int holds [4];
    int window_first;
    int window_last;
    int latency_min;
    int latency_max;
    longint taken;
    longint result_delay;

    first_beat = desc_first_beat[user_desc[user]];
    first_result = user_first_result[user];
    holds = '{2, 8, 13, 21};

    // Return read data quickly to keep the points short
    latency_min = ar_latency_min;
    latency_max = ar_latency_max;
    ar_latency_min = 10;
    ar_latency_max = 10;

    // Time the microbatch without a reset
    fetch_user(user);
    send_candidates(first_beat + 8 * lanes, taken);
    while (result_index < first_result + 4 * lanes) @(posedge clk);
    result_delay = result_cycle[first_result] - taken;
    note($sformatf("reset sweep: user %0d (n %0d), %0d candidates, first result beat %0d cycles after the last candidate beat",
                   user, user_length[user], lanes, result_delay));
    rewind_models();

    // Every cycle from 40 before the first result beat to 2 after it, with the
    // hold cycling through 2, 8, 13 and 21 cycles
    window_first = int'(result_delay) - 40;
    window_last = int'(result_delay) + 2;
    sweep_points = 0;
    for (int offset = window_first; offset <= window_last; offset++) begin
      sweep_point(user, offset, holds[(offset - window_first) % 4]);
    end

    // Held 8 cycles and falling n + 3 to n + 6 cycles after the last candidate
    // beat, as the tokens end
    for (int offset = user_length[user] + 3; offset <= user_length[user] + 6; offset++) begin
      if (offset < window_first || offset > window_last || holds[(offset - window_first) % 4] != 8) begin
        sweep_point(user, offset, 8);
      end
    end

    ar_latency_min = latency_min;
    ar_latency_max = latency_max;
    note($sformatf("reset sweep: %0d points done", sweep_points));
  endtask

  task automatic test_reset_core();
    int user;
    write_bias_table(1'b0, 1'b0);

    // Pass 1, reset while the first history is fetched
    push_abort = 1'b0;
    cand_limit = cand_total;
    fork
      push_from(0);
    join_none
    while (r_total < 300) @(posedge clk);
    if (result_index != 0) fail("bench: results before the mid-fetch reset");

    // Hold axi_arready low so that rst_n falls under a pending read request
    arready_hold = 1'b1;
    for (int wait_count = 0; wait_count < 2000 && !(axi_arvalid && !axi_arready); wait_count++) @(posedge clk);
    if (!(axi_arvalid && !axi_arready)) fail("bench: no read request pending before the mid-fetch reset");
    note("read request held pending by axi_arready");
    core_reset_event("in mid-fetch");
    arready_hold = 1'b0;

    // Pass 2, a one-edge reset pulse under a pending read request
    push_abort = 1'b0;
    fork
      push_from(0);
    join_none
    while (r_total < 100) @(posedge clk);
    push_abort = 1'b1;
    while (push_running) @(posedge clk);
    arready_hold = 1'b1;
    for (int wait_count = 0; wait_count < 2000 && !(axi_arvalid && !axi_arready); wait_count++) @(posedge clk);
    if (!(axi_arvalid && !axi_arready)) fail("bench: no read request pending before the reset pulse");
    pulse_core_reset();
    arready_hold = 1'b0;
    wait_cycles(20);
    read_expect(REG_STATUS, 32'h0000_031E, 32'h0, "STATUS after a short rst_n pulse");
    read_expect(REG_USERS, 32'hFFFF_FFFF, 32'h0, "USERS after a short rst_n pulse");

    // Pass 3, reset inside a candidate once results flow
    push_abort = 1'b0;
    fork
      push_from(0);
    join_none
    while (result_index < 4) @(posedge clk);
    while (cand_accepted % 8 != 4 && cand_accepted < cand_total) @(posedge clk);
    if (cand_accepted >= cand_total) note("bench: every candidate was taken before the results began");
    user = sweep_user();
    if (user < 0) begin
      fail("bench: the case has no user short enough for the reset sweep");
      user = 0;
    end
    restart_user = user;
    hold_candidates();
    core_reset_event("in mid-candidate");

    // Sweep, then bring the models back to the first user
    reset_sweep(user);
    restart_user = 0;
    rewind_models();

    // Pass 4, the whole case without writing the bias table again
    run_case(1'b0);
    finish_checks(32'h0, users);
  endtask

  // presetn alone, in a push and in mid-traffic
  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit done;
    int ar_before;
    int results_before;

    write_bias_table(1'b0, 1'b0);

    // Drop presetn in the access phase of descriptor 0's push
    write_ok(REG_DESC_BASE, user_base[0][31:0]);
    write_ok(REG_DESC_BASEH, {24'h0, user_base[0][39:32]});
    write_ok(REG_DESC_LEN, user_length[0]);
    write_ok(REG_DESC_COUNT, desc[user_desc[0]][63:48]);
    write_ok(REG_DESC_TAG, desc[user_desc[0]][47:32]);
    ar_before = ar_total;
    apb_lock();
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= REG_DESC_PUSH;
    apb_pwdata <= 32'h1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    if (apb_pready) note("bench: the push ended before presetn fell");
    #(pclk_period * 0.37);
    presetn = 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    note("presetn asserted in the access phase of a push");
    repeat (4) @(posedge pclk);

    // Access in the first pclk cycle after release
    presetn <= 1'b1;
    apb_access_now(1'b0, REG_ID, 32'h0, data, error);
    apb_unlock();
    if (error || data[31:16] != 16'h4B56) fail($sformatf("ID read just after presetn: 0x%08h, apb_pslverr %0b", data, error));
    note("presetn released, ID read in the first cycle");

    // The push either happened or not, and the engine agrees with itself
    wait_cycles(400);
    done = ar_total != ar_before;
    read_ok(REG_STATUS, status);
    if (done && !status[0]) fail($sformatf("push interrupted by presetn issued reads, but STATUS 0x%08h is not busy", status));
    if (!done && (status & 32'h31F) != 0) fail($sformatf("push interrupted by presetn issued no read, but STATUS is 0x%08h", status));
    if (done) note("push interrupted by presetn took effect");
    else note("push interrupted by presetn had no effect, pushing again");
    push_abort = 1'b0;
    cand_limit = cand_total;
    fork
      push_from(done ? 1 : 0);
    join_none

    // presetn alone in mid-traffic, with the DONE interrupt enabled
    write_ok(REG_IRQ_EN, 32'h100);
    while (users_done < 1 || push_running) @(posedge clk);
    expect_irq(1'b1, "DONE enabled");
    results_before = results_in_apb_reset;
    @(posedge pclk);
    #(pclk_period * 0.61);
    presetn = 1'b0;
    note($sformatf("presetn asserted in mid-traffic after %0d result beats", result_index));
    repeat (300) @(posedge pclk);
    if (results_in_apb_reset == results_before) fail("no result beat left the engine while presetn was low");
    apb_lock();
    presetn <= 1'b1;
    apb_access_now(1'b0, REG_IRQ_EN, 32'h0, data, error);
    apb_unlock();
    if (error || data != 32'h0) fail($sformatf("IRQ_EN read just after presetn: 0x%08h, apb_pslverr %0b", data, error));
    note($sformatf("presetn released after %0d result beats", result_index));
    expect_irq(1'b0, "IRQ_EN cleared by presetn");
    wait_results(expect_total);
    finish_checks(32'h0, users);

    // A core register access while rst_n alone is low
    assert_core_reset();
    wait_cycles(5);
    read_rejected(REG_STATUS);
    write_rejected(REG_DESC_LEN, 32'h5);
    read_expect(REG_ID, 32'hFFFF_0000, 32'h4B56_0000, "ID during core reset");
    release_core_reset();
    wait_cycles(20);
    read_expect(REG_STATUS, 32'h0000_031E, 32'h0, "STATUS after rst_n");
    read_expect(REG_USERS, 32'hFFFF_FFFF, 32'h0, "USERS after rst_n");
  endtask

  // An access first sampled at the first pclk edge after rst_n rises may still be
  // refused, if that edge comes within this many clk cycles of the rise
  localparam int RESET_SEEN_CYCLES = 10;

  // Value held in DESC_LEN before each reset, which the reset clears
  localparam logic [31:0] WINDOW_OLD_LENGTH = 32'h155;

  int     window_trials;
  int     window_refused_after_rise;
  int     window_served_in_window;
  int     window_after_window;
  int     window_longest;

  // Run one access whose apb_psel is first sampled at the next pclk edge. The inputs
  // change a quarter cycle after an edge and apb_pready is read mid-cycle, so that the
  // sampling edge does not depend on how the simulator orders events at an edge.
  task automatic apb_access_sampled(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                    output logic [31:0] read_data, output bit error, output int cycles,
                                    output realtime sampled_at);
    #(pclk_period * 0.25);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'h0;
    @(posedge pclk);
    sampled_at = $realtime;
    #(pclk_period * 0.25);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      #(pclk_period * 0.5);
      cycles++;
      if (cycles > apb_timeout) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;

    // The transfer ends at the next edge
    @(posedge pclk);
    cycles++;
    #(pclk_period * 0.25);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_progress = cycle;

    // Leave apb_end_time as it is, so that the next apb_access waits for an edge.
    // Started at once, its edge-driven apb_penable reaches the design without a
    // setup phase.
  endtask

  // Pulse rst_n low for a number of clk cycles so that the first pclk edge after its
  // rise comes edge_delay later, and run one DESC_LEN access first sampled at
  // edge_offset edges from that edge
  task automatic window_trial(input int hold, input real edge_delay, input int edge_offset, input bit write);
    logic [31:0] data;
    logic [31:0] length;
    logic [31:0] new_length;
    bit error;
    bit refused;
    int cycles;
    int readback_cycles;
    int lead;
    realtime start;
    realtime fall_time;
    realtime rise_time;
    realtime sampled_at;
    realtime unused_time;
    real after_fall;
    real after_rise;
    string kind;
    string outcome;

    apb_lock();
    new_length = 32'h200 | 32'(window_trials);
    kind = write ? "write" : "read";

    // Load a value that the reset must clear
    @(posedge pclk);
    apb_access_sampled(1'b1, REG_DESC_LEN, WINDOW_OLD_LENGTH, data, error, readback_cycles, unused_time);
    if (error) fail("DESC_LEN write before the reset ended with apb_pslverr");

    // Place the pulse and the access
    @(posedge pclk);
    start = $realtime;
    lead = int'($ceil((real'(hold) * clk_period + edge_delay) / pclk_period)) + 2;
    rise_time = start + lead * pclk_period - edge_delay;
    fall_time = rise_time - real'(hold) * clk_period;
    fork
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        #(rise_time - $realtime);
        rst_n = 1'b1;
      end
      begin
        repeat (lead + edge_offset - 1) @(posedge pclk);
        apb_access_sampled(write, REG_DESC_LEN, new_length, data, refused, cycles, sampled_at);
      end
    join
    after_fall = sampled_at - fall_time;
    after_rise = sampled_at - rise_time;
    if (cycles > window_longest) window_longest = cycles;

    // Read DESC_LEN back once the APB side can no longer see the reset
    while ($realtime < rise_time + RESET_SEEN_CYCLES * clk_period) @(posedge pclk);
    apb_access_sampled(1'b0, REG_DESC_LEN, 32'h0, length, error, readback_cycles, unused_time);
    if (error) fail("DESC_LEN read back after the reset ended with apb_pslverr");
    apb_unlock();

    if (refused) outcome = "apb_pslverr";
    else outcome = "completed";
    note($sformatf("reset window: rst_n low %0d cycles, %s first sampled %0.2f ns after the rise (%0.2f ns after the fall): %s in %0d pclk cycles, DESC_LEN then 0x%03h",
                   hold, kind, after_rise, after_fall, outcome, cycles, length));

    // While rst_n is low, from one pclk cycle after it fell, the access is refused
    if (after_rise <= 0.0 && after_fall >= pclk_period && !refused) begin
      fail($sformatf("%s first sampled %0.2f ns after rst_n fell, while it was low, ended without apb_pslverr", kind, after_fall));
    end

    // Beyond the window the access is not refused
    if (after_rise > RESET_SEEN_CYCLES * clk_period && refused) begin
      fail($sformatf("%s first sampled %0.2f ns after rst_n rose, beyond %0d clk cycles, ended with apb_pslverr",
                     kind, after_rise, RESET_SEEN_CYCLES));
    end

    // A refused access changes nothing. One that is served works on the state before
    // the reset, which then clears it, or wholly on the state after it.
    if (refused) begin
      if (length != 32'h0) fail($sformatf("refused %s left DESC_LEN 0x%03h, not its reset value", kind, length));
    end else if (after_rise > 0.0) begin
      if (!write && data != 32'h0) fail($sformatf("read first sampled %0.2f ns after the rise returned 0x%08h, not the reset value", after_rise, data));
      if (write && length != new_length) fail($sformatf("write of 0x%03h first sampled %0.2f ns after the rise left DESC_LEN 0x%03h", new_length, after_rise, length));
    end else begin
      if (!write && data != WINDOW_OLD_LENGTH && data != 32'h0) fail($sformatf("read sampled before the rise returned 0x%08h", data));
      if (write && length != new_length && length != 32'h0) fail($sformatf("write of 0x%03h sampled before the rise left DESC_LEN 0x%03h", new_length, length));
    end

    window_trials++;
    if (after_rise > 0.0 && after_rise <= RESET_SEEN_CYCLES * clk_period) begin
      if (refused) window_refused_after_rise++;
      else window_served_in_window++;
    end
    if (after_rise > RESET_SEEN_CYCLES * clk_period) window_after_window++;
  endtask

  // Sweep the first pclk edge after the rise across one pclk cycle, with accesses at
  // that edge, the one after it, and edges while rst_n is low
  task automatic test_reset_window();
    int holds [3];
    int long_hold;
    real edge_delay;
    logic [31:0] data;

    holds = '{2, 8, 40};
    long_hold = int'($ceil(3.0 * pclk_period / clk_period));
    window_trials = 0;
    window_refused_after_rise = 0;
    window_served_in_window = 0;
    window_after_window = 0;
    window_longest = 0;

    for (int step = 0; step < 10; step++) begin
      edge_delay = (real'(step) + 0.5) * pclk_period / 10.0;
      window_trial(holds[step % 3], edge_delay, 0, 1'b0);
      window_trial(holds[step % 3], edge_delay, 0, 1'b1);
      window_trial(holds[(step + 1) % 3], edge_delay, 1, step % 2 == 1);
      window_trial(long_hold, edge_delay, -1 - step % 2, step % 2 == 0);
    end
    note($sformatf("reset window: %0d accesses, %0d refused and %0d served within %0d clk cycles after the rise, %0d later, longest %0d pclk cycles",
                   window_trials, window_refused_after_rise, window_served_in_window, RESET_SEEN_CYCLES,
                   window_after_window, window_longest));
    if (window_refused_after_rise + window_served_in_window == 0 || window_after_window == 0) begin
      fail("bench: the sweep did not place accesses on both sides of the window's end");
    end

    // Nothing else changed
    read_expect(REG_ERR, 32'hFFFF_FFFF, 32'h0, "ERR after the reset window sweep");
    read_expect(REG_STATUS, 32'h0000_031F, 32'h0, "STATUS after the reset window sweep");
    read_ok(REG_USERS, data);
    if (data != 32'h0) fail($sformatf("USERS reads %0d after the reset window sweep", data));
  endtask

  // Register behaviour before, during and after traffic
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    bit error;

    // Reset values
    read_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    read_expect(REG_ERR, 32'hFFFF_FFFF, 32'h0, "ERR after reset");
    read_expect(REG_DONE, 32'hFFFF_FFFF, 32'h0, "DONE after reset");
    read_expect(REG_USERS, 32'hFFFF_FFFF, 32'h0, "USERS after reset");
    read_expect(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0, "IRQ_EN after reset");
    if (irq !== 1'b0) fail("irq high after reset");

    // Field widths
    write_ok(REG_IRQ_EN, 32'hFFFF_FFFF);
    read_expect(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h17F, "IRQ_EN fields");
    write_ok(REG_IRQ_EN, 32'h0);
    write_ok(REG_DESC_BASE, 32'hFFFF_F000);
    read_expect(REG_DESC_BASE, 32'hFFFF_FFFF, 32'hFFFF_F000, "DESC_BASE fields");
    write_ok(REG_DESC_BASEH, 32'hFFFF_FFFF);
    read_expect(REG_DESC_BASEH, 32'hFFFF_FFFF, 32'hFF, "DESC_BASEH fields");
    write_ok(REG_DESC_LEN, 32'hFFFF_FFFF);
    read_expect(REG_DESC_LEN, 32'hFFFF_FFFF, 32'h3FF, "DESC_LEN fields");
    write_ok(REG_DESC_COUNT, 32'hFFFF_FFFF);
    read_expect(REG_DESC_COUNT, 32'hFFFF_FFFF, 32'hFFFF, "DESC_COUNT fields");
    write_ok(REG_DESC_TAG, 32'hFFFF_FFFF);
    read_expect(REG_DESC_TAG, 32'hFFFF_FFFF, 32'hFFFF, "DESC_TAG fields");
    read_expect(REG_BIAS + 12'h104, 32'hFFFF_FFFF, 32'h0, "BIAS read");
    read_expect(REG_DESC_PUSH, 32'hFFFF_FFFF, 32'h0, "DESC_PUSH read");

    // Writes to read-only registers are ignored without an error
    write_ok(REG_ID, 32'h0);
    read_expect(REG_ID, 32'hFFFF_0000, 32'h4B56_0000, "ID after a write");
    write_ok(REG_STATUS, 32'hFFFF_FFFF);
    read_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    write_ok(REG_USERS, 32'hFFFF_FFFF);
    read_expect(REG_USERS, 32'hFFFF_FFFF, 32'h0, "USERS after a write");

    // A misaligned base leaves DESC_BASE as it was
    write_ok(REG_DESC_BASE, 32'h1234_5000);
    write_rejected(REG_DESC_BASE, 32'h0000_1040);
    read_expect(REG_DESC_BASE, 32'hFFFF_FFFF, 32'h1234_5000, "DESC_BASE after a misaligned write");
    read_expect(REG_ERR, 32'hFFFF_FFFF, ERR_DESC_ALIGN, "ERR after a misaligned base");
    write_ok(REG_ERR, 32'hFFFF_FFFE);
    read_expect(REG_ERR, 32'hFFFF_FFFF, ERR_DESC_ALIGN, "ERR after clearing other bits");
    write_ok(REG_IRQ_EN, ERR_DESC_ALIGN);
    expect_irq(1'b1, "desc_align enabled");
    write_ok(REG_ERR, ERR_DESC_ALIGN);
    expect_irq(1'b0, "desc_align cleared");
    write_ok(REG_IRQ_EN, 32'h0);

    // Undefined addresses refuse and change nothing
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h018;
        1: address = 12'h01C;
        2: address = 12'h038;
        3: address = 12'h400;
        4: address = 12'h7FC;
        5: address = 12'h00E;
        6: address = 12'h021;
        default: address = 12'h806;
      endcase
      write_rejected(address, 32'hFFFF_FFFF);
      read_rejected(address);
    end
    read_expect(REG_ERR, 32'hFFFF_FFFF, 32'h0, "ERR after undefined accesses");
    read_expect(REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0, "IRQ_EN after undefined accesses");
    read_expect(REG_DESC_BASE, 32'hFFFF_FFFF, 32'h1234_5000, "DESC_BASE after undefined accesses");

    // Status while users are queued but no candidate arrives
    write_bias_table(1'b0, 1'b0);
    cand_limit = 0;
    push_abort = 1'b0;
    for (int d = 0; d < 4; d++) begin
      push_descriptor(d, 1'b0, error);
    end
    wait_cycles(3000);
    read_ok(REG_STATUS, status);
    note($sformatf("STATUS with four users queued and no candidates: 0x%08h", status));
    if (!status[0]) fail("STATUS not busy with users queued");
    if (status[9:8] == 2'b00) fail("STATUS shows no bank owned after a history was fetched");
    if (status[4:2] > 4) fail($sformatf("STATUS queue level %0d", status[4:2]));
    if (status[1] != (status[4:2] == 4)) fail("STATUS queue full disagrees with its level");
    read_expect(REG_USERS, 32'hFFFF_FFFF, 32'h0, "USERS before any result");

    // Run the rest and see DONE and USERS count
    cand_limit = cand_total;
    fork
      push_from(4);
    join_none
    while (users_done < 1) @(posedge clk);
    wait_cycles(10);
    read_expect(REG_DONE, 32'hFFFF_FFFF, 32'h1, "DONE after the first user");
    write_ok(REG_DONE, 32'h1);
    wait_results(expect_total);
    while (push_running) @(posedge clk);
    finish_checks(32'h0, users);
    write_ok(REG_DONE, 32'h1);
    read_expect(REG_DONE, 32'hFFFF_FFFF, 32'h0, "DONE after write-one-to-clear");
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin
    logic [31:0] id;

    // Hold the design's assertions off until both resets have reached its logic. The
    // reset synchronizers are registered, so the first edges run on the power-up state.
    $assertoff(0, dut);

    // Defaults before anything moves
    cycle = 0;
    last_progress = 0;
    error_count = 0;
    mismatch_count = 0;
    releasing = 1'b0;
    apb_locked = 1'b0;
    apb_timeout = 2000;
    apb_end_time = -1.0;
    push_abort = 1'b0;
    push_running = 1'b0;
    push_next = 0;
    extra_users = 0;
    arready_hold = 1'b0;
    rdata_hold = 1'b0;
    rvalid_idle_edges = 0;
    restart_user = 0;
    cand_taken_cycle = 0;
    irq_watch = 1'b0;
    irq_rise_cycle = -1;
    ar_total = 0;
    r_total = 0;
    results_in_apb_reset = 0;
    long_stall_done = 1'b0;
    stall_until = 0;
    last_done_cycle = 0;
    cand_limit = 0;
    lanes = 2;
    users = 0;
    expect_total = 0;
    progress_step = 0;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    cand_valid = 1'b0;
    cand_data = '0;
    cand_last = 1'b0;
    cand_user_last = 1'b0;
    res_ready = 1'b0;
    for (int i = 0; i < 512; i++) table_now[i] = 16'h0;

    // Settings
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.68;
      note("no +period_ns given, using 0.68 ns");
    end
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h1;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase)) pclk_phase = 3.1 + 0.01 * real'(random_below(500));
    long_stall_cycles = longint'(10000.0 / clk_period + 0.999);
    watchdog_idle = longint'(10000.0 / clk_period) + 20000;
    if (!$value$plusargs("max_cycles=%d", watchdog_total)) watchdog_total = 600000;
    configure(test_name);
    if ($value$plusargs("pclk_ns=%f", pclk_period)) note("pclk period from +pclk_ns");
    if ($value$plusargs("case=%s", case_override)) case_name = case_override;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns from %0.3f ns", test_name, seed, clk_period,
                   pclk_period, pclk_phase));

    // Clocks
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_phase);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none

    load_case();
    if (error_count > 0) begin
      $display("BENCH FAIL the case could not be loaded");
      $finish;
    end
    progress_step = (expect_total + 3) / 4;

    // Both resets, released one after the other
    repeat (20) @(posedge clk);
    repeat (3) @(posedge pclk);
    $asserton(0, dut);
    presetn <= 1'b1;
    repeat (2) @(posedge pclk);
    release_core_reset();
    wait_cycles(20);
    last_progress = cycle;

    // Identify the engine
    read_ok(REG_ID, id);
    lanes = id[1:0];
    note($sformatf("ID 0x%08h, %0d lanes", id, lanes));
    if (id[31:16] != 16'h4B56 || id[15:8] != 8'd1 || lanes < 1 || lanes > 3 || id[7:2] != 0) begin
      fail($sformatf("ID reads 0x%08h", id));
      if (lanes < 1 || lanes > 3) lanes = 2;
    end
    if (lanes != meta[5][31:0]) note($sformatf("the case was written for %0d lanes", meta[5][31:0]));

    case (test_name)
      "workload": test_workload();
      "user_change", "stall", "short", "random": test_standard();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "bias": test_bias();
      "errors": test_errors();
      "registers": test_registers();
      "reset_window": test_reset_window();
      default: ;
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      note($sformatf("test %s finished", test_name));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
