// Engine top-level unit bench
`timescale 1ps/1ps
module kva_engine_tb;
  import kva_pkg::*;

  localparam int CLK_HALF = 340;
  localparam int PCLK_HALF = 5000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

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
  logic [1:0]   axi_rresp = 2'b00;
  logic         axi_rlast = 1'b0;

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
  logic [15:0]  scan_out;

  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;

  kva_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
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
    .axi_rid(4'd0),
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
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // Reference data
  int errors = 0;
  int checks = 0;
  int unsigned seed = 1;

  function automatic logic [63:0] mix(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] memory_beat(input logic [39:0] address);
    logic [511:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[64*word +: 64] = mix({24'd0, address} ^ (64'(word) << 56));
    end
    return beat;
  endfunction

  function automatic logic [63:0] fold256(input logic [255:0] value);
    return value[63:0] + 64'd3 * value[127:64] + 64'd5 * value[191:128] + 64'd7 * value[255:192];
  endfunction

  function automatic logic [15:0] recip_bf16(input int length);
    real value;
    logic [63:0] bits;
    logic [10:0] exponent;
    logic [51:0] fraction;
    logic [8:0]  mantissa;
    logic        round_up;
    value = 1.0 / length;
    bits = $realtobits(value);
    exponent = bits[62:52];
    fraction = bits[51:0];
    round_up = fraction[44] && ((fraction[43:0] != 0) || fraction[45]);
    mantissa = {2'b01, fraction[51:45]} + 9'(round_up);
    if (mantissa[8]) begin
      return {1'b0, 8'(exponent - 11'd1023 + 11'd127 + 11'd1), 7'd0};
    end
    return {1'b0, 8'(exponent - 11'd1023 + 11'd127), mantissa[6:0]};
  endfunction

  logic [15:0] bias_table [8][64];

  function automatic logic [15:0] bias_fold(input int head);
    logic [15:0] sum;
    sum = 16'd0;
    for (int entry = 0; entry < 64; entry++) begin
      sum = sum + bias_table[head][entry] * 16'(entry + 1);
    end
    return sum;
  endfunction

  function automatic logic [255:0] expected_head(input logic [39:0] base, input int length, input int head,
                                                  input logic [511:0] beat, input int lane);
    logic [63:0]  history;
    logic [511:0] row;
    logic [127:0] key;
    logic [127:0] value;
    history = 64'd0;
    for (int token = 0; token < length; token++) begin
      row = memory_beat(base + 40'(64 * (8 * (token >> 1) + head)));
      key = (token & 1) ? row[383:256] : row[127:0];
      value = (token & 1) ? row[511:384] : row[255:128];
      history = (history * 64'h100000001B3) ^ key[63:0] ^ {key[127:96], key[31:0]} ^ value[63:0] ^ value[127:64];
    end
    return {10'(length), recip_bf16(length), 2'(lane), bias_fold(head), 20'd0,
            fold256(beat[511:256]), fold256(beat[255:0]), history};
  endfunction

  // ------------------------------------------------------------------
  // Expected results and candidate beats
  typedef struct {
    logic [511:0] beat [4];
    bit user_last;
    bit user_last_free;
  } result_t;

  typedef struct {
    logic [511:0] data;
    bit last;
    bit user_last;
  } cand_beat_t;

  result_t    expected [$];
  cand_beat_t cand_queue [$];
  int         results_seen = 0;

  // ------------------------------------------------------------------
  // AXI4 read subordinate
  typedef struct {
    logic [39:0] address;
    int          length;
    longint      ready_at;
  } burst_t;

  burst_t burst_queue [$];
  burst_t ar_expected [$];
  longint now = 0;
  int     ar_count = 0;
  int     axi_latency = 12;
  int     ar_ready_percent = 70;
  int     r_valid_percent = 85;
  int     error_beat = -1;
  int     beat_count = 0;
  int     burst_beat = 0;
  bit     axi_check_ar = 1;
  logic [39:0] hold_from = '1;

  always @(posedge clk) begin
    now <= now + 1;
  end

  initial begin
    bit ar_take;
    bit r_take;
    forever begin
      @(negedge clk);
      ar_take = axi_arvalid && axi_arready;
      r_take = axi_rvalid && axi_rready;
      @(posedge clk);
      #1;
      if (!rst_n) begin
        burst_queue.delete();
        axi_rvalid = 1'b0;
        axi_arready = 1'b0;
        burst_beat = 0;
        continue;
      end
      if (ar_take) begin
        burst_t burst;
        burst.address = axi_araddr;
        burst.length = int'(axi_arlen) + 1;
        burst.ready_at = now + axi_latency;
        burst_queue.push_back(burst);
        ar_count++;
        if (axi_araddr[11:0] != 12'd0 || axi_arsize != 3'd6 || axi_arburst != 2'b01 || axi_arid != 4'd0) begin
          $display("ERROR: bad AR fields addr %h size %0d burst %0d", axi_araddr, axi_arsize, axi_arburst);
          errors++;
        end
        if (axi_check_ar) begin
          if (ar_expected.size() == 0) begin
            $display("ERROR: unexpected read request %h", axi_araddr);
            errors++;
          end else begin
            burst_t wanted;
            wanted = ar_expected.pop_front();
            checks++;
            if (wanted.address != axi_araddr || wanted.length != int'(axi_arlen) + 1) begin
              $display("ERROR: read request %h len %0d, expected %h len %0d", axi_araddr, axi_arlen + 1,
                       wanted.address, wanted.length);
              errors++;
            end
          end
        end
      end
      if (r_take) begin
        burst_beat++;
        beat_count++;
        if (burst_beat == burst_queue[0].length) begin
          void'(burst_queue.pop_front());
          burst_beat = 0;
        end
      end
      axi_arready = ($urandom_range(99) < ar_ready_percent);
      if (r_take || !axi_rvalid) begin
        if (burst_queue.size() > 0 && burst_queue[0].ready_at <= now && burst_queue[0].address < hold_from
            && ($urandom_range(99) < r_valid_percent)) begin
          axi_rvalid = 1'b1;
          axi_rdata = memory_beat(burst_queue[0].address + 40'(64 * burst_beat));
          axi_rlast = (burst_beat == burst_queue[0].length - 1);
          axi_rresp = (beat_count == error_beat) ? 2'b10 : 2'b00;
        end else begin
          axi_rvalid = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Candidate source
  int cand_valid_percent = 80;

  initial begin
    bit take;
    forever begin
      @(negedge clk);
      take = cand_valid && cand_ready;
      @(posedge clk);
      #1;
      if (!rst_n) begin
        cand_queue.delete();
        cand_valid = 1'b0;
        continue;
      end
      if (take) begin
        void'(cand_queue.pop_front());
      end
      if (take || !cand_valid) begin
        if (cand_queue.size() > 0 && ($urandom_range(99) < cand_valid_percent)) begin
          cand_valid = 1'b1;
          cand_data = cand_queue[0].data;
          cand_last = cand_queue[0].last;
          cand_user_last = cand_queue[0].user_last;
        end else begin
          cand_valid = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Result sink
  int res_ready_percent = 70;
  int stall_cycles = 0;
  longint stall_at = -1;
  logic [511:0] got [4];
  bit got_user_last;
  int got_count = 0;

  initial begin
    bit take;
    forever begin
      @(negedge clk);
      take = res_valid && res_ready;
      if (take) begin
        got[got_count] = res_data;
        if (res_last != (got_count == 3)) begin
          $display("ERROR: res_last on beat %0d", got_count);
          errors++;
        end
        if (res_user_last && !res_last) begin
          $display("ERROR: res_user_last without res_last");
          errors++;
        end
        got_user_last = res_user_last;
        got_count++;
        if (got_count == 4) begin
          got_count = 0;
          results_seen++;
          if (expected.size() == 0) begin
            $display("ERROR: unexpected result");
            errors++;
          end else begin
            result_t want;
            want = expected.pop_front();
            checks++;
            for (int beat = 0; beat < 4; beat++) begin
              if (got[beat] !== want.beat[beat]) begin
                $display("ERROR: result %0d beat %0d\n  got  %h\n  want %h", results_seen, beat, got[beat],
                         want.beat[beat]);
                errors++;
              end
            end
            if (!want.user_last_free && (got_user_last != want.user_last)) begin
              $display("ERROR: result %0d res_user_last %0d, expected %0d", results_seen, got_user_last,
                       want.user_last);
              errors++;
            end
          end
        end
      end
      @(posedge clk);
      #1;
      if (!rst_n) begin
        res_ready = 1'b0;
        got_count = 0;
        continue;
      end
      if (now == stall_at) begin
        stall_cycles = 4000;
      end
      if (stall_cycles > 0) begin
        stall_cycles--;
        res_ready = 1'b0;
      end else begin
        res_ready = ($urandom_range(99) < res_ready_percent);
      end
    end
  end

  // ------------------------------------------------------------------
  // APB manager
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    checks++;
    if (error != expect_error) begin
      $display("ERROR: write %h <= %h: pslverr %0d, expected %0d", address, data, error, expect_error);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      $display("ERROR: read %h: pslverr", address);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    checks++;
    if ((data & mask) != value) begin
      $display("ERROR: read %h = %h, expected %h under mask %h", address, data, value, mask);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------
  // Users
  typedef enum int {GOOD, EARLY_LAST, MISSING_LAST} frame_t;
  typedef frame_t frame_list_t [];

  logic [39:0] next_base = 40'h0_1000_0000;

  task automatic push_user(input logic [39:0] base, input int length, input int count);
    logic [31:0] status;
    int beats;
    int bursts;
    // Wait for room so the push is not refused
    forever begin
      apb_read(12'h004, status);
      if (!status[1]) begin
        break;
      end
    end
    apb_write(12'h020, {base[31:12], 12'd0}, 1'b0);
    apb_write(12'h024, {24'd0, base[39:32]}, 1'b0);
    apb_write(12'h028, 32'(length), 1'b0);
    apb_write(12'h02C, 32'(count), 1'b0);
    beats = 8 * ((length + 1) / 2);
    bursts = (beats + 63) / 64;
    for (int burst = 0; burst < bursts; burst++) begin
      burst_t wanted;
      wanted.address = base + 40'(4096 * burst);
      wanted.length = (burst == bursts - 1) ? beats - 64 * burst : 64;
      wanted.ready_at = 0;
      ar_expected.push_back(wanted);
    end
    apb_write(12'h034, 32'd1, 1'b0);
  endtask

  // Queue a user's candidates and the results they must produce
  task automatic send_candidates(input logic [39:0] base, input int length, input int count,
                                 input frame_list_t frames, input bit last_free, input bit user_end = 1'b1);
    int accepted;
    int last_index;
    accepted = 0;
    last_index = -1;
    for (int index = 0; index < frames.size(); index++) begin
      logic [511:0] beat [8];
      int beats;
      beats = (frames[index] == EARLY_LAST) ? 3 : 8;
      for (int head = 0; head < 8; head++) begin
        for (int word = 0; word < 16; word++) begin
          beat[head][32*word +: 32] = $urandom;
        end
      end
      for (int slot = 0; slot < beats; slot++) begin
        cand_beat_t entry;
        entry.data = beat[slot];
        entry.last = (frames[index] == GOOD) ? (slot == 7) : (frames[index] == EARLY_LAST) ? (slot == 2) : 1'b0;
        entry.user_last = user_end && entry.last && (index == frames.size() - 1);
        cand_queue.push_back(entry);
      end
      if (frames[index] == MISSING_LAST) begin
        // The eighth beat lacks cand_last, so the next beat that has it closes the drop
        cand_beat_t entry;
        entry.data = '0;
        entry.last = 1'b1;
        entry.user_last = user_end && (index == frames.size() - 1);
        cand_queue.push_back(entry);
      end
      if (frames[index] == GOOD && accepted < count) begin
        result_t result;
        for (int m = 0; m < 4; m++) begin
          result.beat[m] = {expected_head(base, length, 2 * m + 1, beat[2 * m + 1], accepted % LANES),
                            expected_head(base, length, 2 * m, beat[2 * m], accepted % LANES)};
        end
        result.user_last = 1'b0;
        result.user_last_free = 1'b0;
        expected.push_back(result);
        accepted++;
        last_index = expected.size() - 1;
      end
    end
    if (last_index >= 0) begin
      expected[last_index].user_last = 1'b1;
      expected[last_index].user_last_free = last_free;
    end
  endtask

  task automatic run_user(input int length, input int count, input frame_list_t frames, input bit last_free);
    logic [39:0] base;
    base = next_base;
    next_base = next_base + 40'h10_0000;
    push_user(base, length, count);
    send_candidates(base, length, count, frames, last_free);
  endtask

  function automatic frame_list_t good_frames(input int count);
    frame_list_t frames;
    frames = new[count];
    foreach (frames[index]) begin
      frames[index] = GOOD;
    end
    return frames;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || cand_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
    checks++;
    if (expected.size() != 0 || cand_queue.size() != 0) begin
      $display("ERROR: time-out with %0d results and %0d candidate beats outstanding", expected.size(),
               cand_queue.size());
      errors++;
    end
  endtask

  int boundary_lengths [4] = '{2, 7, 16, 32};

  task automatic wait_banks_free();
    logic [31:0] status;
    forever begin
      apb_read(12'h004, status);
      if (status[9:8] == 2'b00) begin
        break;
      end
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expected.delete();
    ar_expected.delete();
  endtask

  task automatic write_bias(input int head, input int entry, input logic [15:0] value, input bit expect_busy);
    apb_write(12'(12'h800 + 256 * head + 4 * entry), {16'd0, value}, expect_busy);
    if (!expect_busy) begin
      bias_table[head][entry] = value;
    end
  endtask

  // Count handshakes while the reset pipeline holds the top
  int reset_handshakes = 0;
  always @(posedge clk) begin
    if (!u_engine.core_rst_n && ((axi_arvalid && axi_arready) || (axi_rvalid && axi_rready)
                                 || (cand_valid && cand_ready) || (res_valid && res_ready))) begin
      reset_handshakes++;
    end
  end

  // Start times at the tile pins
  longint start_times [$];
  int start_count = 0;

  always @(posedge clk) begin
    if (u_engine.core_rst_n && u_engine.tile_mb_start[0]) begin
      start_times.push_back(now);
      start_count++;
    end
  end

  // Cycles of the read handshakes and of the first grant and user end while
  // recording, of the latest cand_last handshake and of ERR.cand_count rising
  // in the core domain
  bit     read_record = 0;
  longint read_times [$];
  longint grant_at = -1;
  longint fill_done_at = -1;
  longint cand_last_at = -1;
  longint count_error_at = -1;
  bit     count_error_was = 1'b0;

  always @(negedge clk) begin
    if (read_record && axi_rvalid && axi_rready) begin
      read_times.push_back(now);
    end
    if (read_record && u_engine.claim_grant && grant_at < 0) begin
      grant_at = now;
    end
    if (read_record && u_engine.fill_done && fill_done_at < 0) begin
      fill_done_at = now;
    end
    if (cand_valid && cand_ready && cand_last) begin
      cand_last_at = now;
    end
    if (u_engine.u_apb_regs.err[4] && !count_error_was) begin
      count_error_at = now;
    end
    count_error_was = u_engine.u_apb_regs.err[4];
  end

  // Scenario coverage; each must be seen at least once
  int credit_blocked = 0;
  int gap_blocked = 0;
  int read_ahead = 0;
  int buffer_wait = 0;
  int user_overlap = 0;
  longint previous_start = -100000;
  int previous_length = 0;
  bit previous_bank = 1'b0;

  always @(posedge clk) begin
    if (u_engine.core_rst_n) begin
      if (u_engine.u_sched.staged[u_engine.u_sched.start_buffer_next]
          && u_engine.u_sched.full[u_engine.u_sched.start_bank_next]
          && u_engine.u_sched.credit < 5'(4 * LANES)) begin
        credit_blocked++;
      end
      if (u_engine.u_sched.staged[u_engine.u_sched.start_buffer_next]
          && u_engine.u_sched.full[u_engine.u_sched.start_bank_next]
          && u_engine.u_sched.spacing_timer == 10'd0
          && u_engine.u_sched.length_next < u_engine.u_sched.gather_gap) begin
        gap_blocked++;
      end
      if (axi_rvalid && !axi_rready && u_engine.claim_valid) begin
        read_ahead++;
      end
      if (u_engine.u_cand_in.head_valid && !u_engine.target_ok && u_engine.u_sched.owned[u_engine.u_sched.cand_bank]
          && !u_engine.u_sched.cands_done[u_engine.u_sched.cand_bank]) begin
        buffer_wait++;
      end
      if (u_engine.tile_mb_start[0]) begin
        if (u_engine.tile_mb_bank[0] != previous_bank && now < previous_start + previous_length + 24) begin
          user_overlap++;
        end
        previous_start = now;
        previous_length = int'(u_engine.tile_mb_len[0]);
        previous_bank = u_engine.tile_mb_bank[0];
      end
    end
  end

  task automatic expect_seen(input string what, input int count);
    checks++;
    $display("[tb] %s: %0d", what, count);
    if (count == 0) begin
      $display("ERROR: scenario never seen: %s", what);
      errors++;
    end
  endtask

  // Pulse the core reset for one cycle once an APB request is raised
  bit pulse_on_request = 1'b0;

  initial begin
    forever begin
      @(posedge u_engine.u_apb_regs.request);
      if (pulse_on_request) begin
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        pulse_on_request = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Tests
  initial begin
    logic [31:0] data;
    bit error;
    int users_before;
    frame_list_t frames;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int head = 0; head < 8; head++) begin
      for (int entry = 0; entry < 64; entry++) begin
        bias_table[head][entry] = 16'd0;
      end
    end

    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // Identity and local registers
    $display("[tb] registers");
    expect_read(12'h000, 32'hffffffff, {16'h4B56, 8'h01, 6'd0, 2'(LANES)});
    apb_write(12'h00C, 32'h1ff, 1'b0);
    expect_read(12'h00C, 32'hffffffff, 32'h17f);
    apb_write(12'h00C, 32'h000, 1'b0);
    apb_write(12'h040, 32'h1, 1'b1);
    apb_write(12'h022, 32'h1, 1'b1);
    expect_read(12'h804, 32'hffffffff, 32'h0);
    expect_read(12'h004, 32'hffffffff, 32'h0);

    // Bias tables, written while idle
    $display("[tb] bias writes while idle");
    for (int head = 0; head < 8; head++) begin
      write_bias(head, head, 16'h3f80 + 16'(head), 1'b0);
      write_bias(head, 63, 16'hbf00 + 16'(head), 1'b0);
    end

    // Normal traffic: long and short histories back to back, a user change
    // inside the pipeline, odd counts, result stalls
    $display("[tb] mixed users");
    apb_write(12'h00C, 32'h100, 1'b0);
    stall_at = now + 3000;
    begin
      begin
        run_user(512, 4, good_frames(4), 1'b0);
        run_user(100, 3, good_frames(3), 1'b0);
        run_user(1, 2, good_frames(2), 1'b0);
        run_user(2, 1, good_frames(1), 1'b0);
        run_user(7, 5, good_frames(5), 1'b0);
        run_user(1, 4, good_frames(4), 1'b0);
        run_user(3, 3, good_frames(3), 1'b0);
        run_user(512, 2, good_frames(2), 1'b0);
      end
    end
    wait_idle(40000);
    expect_read(12'h014, 32'hffff, 32'd8);
    expect_read(12'h010, 32'h1, 32'h1);
    expect_read(12'h008, 32'h7f, 32'h0);
    checks++;
    if (!irq) begin
      $display("ERROR: irq low with DONE set and enabled");
      errors++;
    end
    apb_write(12'h010, 32'h1, 1'b0);
    repeat (5) @(posedge pclk);
    checks++;
    if (irq) begin
      $display("ERROR: irq high after DONE cleared");
      errors++;
    end

    // Sustained full-length users: fetch of the next user hides behind compute
    $display("[tb] sustained n = 512, 8 candidates per user, memory latency 150");
    begin
      longint first;
      longint last;
      int starts_before;
      int batches;
      int bound;
      axi_latency = 150;
      ar_ready_percent = 100;
      r_valid_percent = 100;
      res_ready_percent = 100;
      cand_valid_percent = 100;
      starts_before = start_count;
      for (int user = 0; user < 5; user++) begin
        run_user(512, 8, good_frames(8), 1'b0);
      end
      wait_idle(60000);
      batches = (8 + LANES - 1) / LANES;
      first = start_times[starts_before + 2 * batches];
      last = start_times[starts_before + 4 * batches];
      bound = (batches * 513 > 2048) ? batches * 513 : 2048;
      $display("[tb] cycles per user in steady state: %0d (compute %0d, fetch 2048 beats)", (last - first) / 2,
               batches * 513);
      checks++;
      if (start_count != starts_before + 5 * batches || (last - first) / 2 > bound + 40) begin
        $display("ERROR: steady state slower than compute or fetch by more than 40 cycles a user");
        errors++;
      end
      ar_ready_percent = 70;
      r_valid_percent = 85;
      res_ready_percent = 70;
      cand_valid_percent = 80;
      axi_latency = 12;
    end

    // Short histories with a slow sink and a slow memory
    $display("[tb] short histories, slow sink");
    res_ready_percent = 20;
    axi_latency = 150;
    run_user(1, 6, good_frames(6), 1'b0);
    run_user(2, 5, good_frames(5), 1'b0);
    run_user(5, 4, good_frames(4), 1'b0);
    run_user(1, 3, good_frames(3), 1'b0);
    wait_idle(40000);
    res_ready_percent = 70;
    axi_latency = 12;

    // Descriptor errors
    $display("[tb] descriptor errors");
    apb_write(12'h020, 32'h0001_0040, 1'b1);
    expect_read(12'h008, 32'h7f, 32'h01);
    expect_read(12'h020, 32'hffffffff, {next_base[31:12] - 20'h100, 12'd0});
    apb_write(12'h008, 32'h7f, 1'b0);
    expect_read(12'h008, 32'h7f, 32'h00);
    data = ar_count;
    apb_write(12'h028, 32'd0, 1'b0);
    apb_write(12'h02C, 32'd1, 1'b0);
    apb_write(12'h034, 32'd1, 1'b1);
    apb_write(12'h028, 32'd513, 1'b0);
    apb_write(12'h034, 32'd1, 1'b1);
    apb_write(12'h028, 32'd4, 1'b0);
    apb_write(12'h02C, 32'd0, 1'b0);
    apb_write(12'h034, 32'd1, 1'b1);
    expect_read(12'h008, 32'h7f, 32'h02);
    expect_read(12'h004, 32'h1c, 32'h0);
    repeat (50) @(posedge clk);
    checks++;
    if (ar_count != int'(data)) begin
      $display("ERROR: a rejected descriptor issued a read");
      errors++;
    end
    apb_write(12'h008, 32'h7f, 1'b0);

    // Queue full: hold the candidates back so users pile up
    $display("[tb] queue full");
    begin
      logic [39:0] bases [16];
      int pushed;
      pushed = 0;
      apb_write(12'h028, 32'd1, 1'b0);
      apb_write(12'h02C, 32'd1, 1'b0);
      forever begin
        apb_read(12'h004, data);
        if (data[1]) begin
          break;
        end
        bases[pushed] = next_base;
        next_base = next_base + 40'h10_0000;
        apb_write(12'h020, {bases[pushed][31:12], 12'd0}, 1'b0);
        apb_write(12'h024, {24'd0, bases[pushed][39:32]}, 1'b0);
        ar_expected.push_back('{bases[pushed], 8, 0});
        apb_write(12'h034, 32'd1, 1'b0);
        pushed++;
      end
      apb_write(12'h034, 32'd1, 1'b1);
      expect_read(12'h008, 32'h7f, 32'h20);
      expect_read(12'h004, 32'h1f, 32'h13);
      for (int user = 0; user < pushed; user++) begin
        send_candidates(bases[user], 1, 1, good_frames(1), 1'b0);
      end
      wait_idle(20000);
      apb_write(12'h008, 32'h7f, 1'b0);
    end

    // Framing and count errors
    $display("[tb] framing and count errors");
    apb_read(12'h014, data);
    users_before = int'(data[15:0]);
    frames = new[7];
    frames = '{GOOD, EARLY_LAST, MISSING_LAST, GOOD, GOOD, GOOD, GOOD};
    run_user(20, 4, frames, 1'b0);
    wait_idle(20000);
    expect_read(12'h008, 32'h7f, 32'h18);
    apb_write(12'h008, 32'h7f, 1'b0);
    frames = new[2];
    frames = '{GOOD, GOOD};
    run_user(9, 3, frames, 1'b0);
    wait_idle(20000);
    expect_read(12'h008, 32'h7f, 32'h10);
    apb_write(12'h008, 32'h7f, 1'b0);
    frames = new[3];
    frames = '{GOOD, GOOD, EARLY_LAST};
    run_user(30, 4, frames, 1'b1);
    wait_idle(20000);
    expect_read(12'h008, 32'h7f, 32'h18);
    apb_write(12'h008, 32'h7f, 1'b0);
    frames = new[2];
    frames = '{EARLY_LAST, MISSING_LAST};
    run_user(6, 1, frames, 1'b0);
    wait_idle(20000);
    expect_read(12'h008, 32'h7f, 32'h18);
    apb_write(12'h008, 32'h7f, 1'b0);
    expect_read(12'h014, 32'hffff, 32'(users_before + 4));

    // A bias write while a microbatch is in flight is refused
    $display("[tb] bias write while busy");
    run_user(512, 2, good_frames(2), 1'b0);
    @(posedge u_engine.tile_mb_start[0]);
    write_bias(5, 7, 16'h4000, 1'b1);
    expect_read(12'h008, 32'h7f, 32'h40);
    wait_idle(20000);
    apb_write(12'h008, 32'h7f, 1'b0);
    write_bias(5, 7, 16'h4000, 1'b0);

    // An error response is reported and the beat is still used
    $display("[tb] AXI error response");
    error_beat = beat_count + 5;
    run_user(40, 2, good_frames(2), 1'b0);
    wait_idle(20000);
    expect_read(12'h008, 32'h7f, 32'h04);
    apb_write(12'h008, 32'h7f, 1'b0);
    error_beat = -1;

    // Two users at full read rate with both banks free: the boundary costs one cycle
    $display("[tb] user boundary at full read rate");
    foreach (boundary_lengths[index]) begin
      int length;
      int beats;
      int bursts;
      int ar_before;
      int waited;
      int gap;
      bit steady;
      length = boundary_lengths[index];
      beats = 8 * ((length + 1) / 2);
      bursts = (beats + 63) / 64;
      wait_banks_free();
      hold_from = next_base;
      r_valid_percent = 100;
      ar_ready_percent = 100;
      ar_before = ar_count;
      run_user(length, 1, good_frames(1), 1'b0);
      run_user(length, 1, good_frames(1), 1'b0);
      waited = 0;
      while (ar_count < ar_before + 2 * bursts && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      read_times.delete();
      read_record = 1'b1;
      hold_from = '1;
      waited = 0;
      while (read_times.size() < 2 * beats && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      read_record = 1'b0;
      checks++;
      if (read_times.size() != 2 * beats) begin
        $display("ERROR: n = %0d: %0d of %0d read beats taken", length, read_times.size(), 2 * beats);
        errors++;
      end else begin
        steady = 1'b1;
        for (int beat = 1; beat < 2 * beats; beat++) begin
          if (beat != beats && read_times[beat] != read_times[beat - 1] + 1) begin
            steady = 1'b0;
          end
        end
        gap = int'(read_times[beats] - read_times[beats - 1]);
        $display("[tb] n = %0d: B's first beat %0d cycles after A's last (%0d lost)", length, gap, gap - 1);
        if (!steady) begin
          $display("ERROR: n = %0d: a user's beats were not taken in consecutive cycles", length);
          errors++;
        end
        if (gap != 2) begin
          $display("ERROR: n = %0d: the user boundary lost %0d cycles, expected 1", length, gap - 1);
          errors++;
        end
      end
      r_valid_percent = 85;
      ar_ready_percent = 70;
      wait_idle(20000);
    end

    // The next user's bank is freed around the previous user's end: its data
    // follows one cycle after the end or one cycle after the grant, whichever is later
    $display("[tb] next user's bank freed around a user's end");
    begin
      int same_cycle;
      same_cycle = 0;
      r_valid_percent = 100;
      ar_ready_percent = 100;
      for (int trigger = 4; trigger <= 16; trigger++) begin
        logic [39:0] bases [3];
        int lengths [3] = '{64, 2, 2};
        int waited;
        int expected_first;
        wait_banks_free();
        for (int user = 0; user < 3; user++) begin
          bases[user] = next_base;
          next_base = next_base + 40'h10_0000;
          if (user == 1) begin
            hold_from = bases[user];
          end
          push_user(bases[user], lengths[user], 1);
        end

        // Hold the first user's candidates until the third waits for its bank
        waited = 0;
        while (!(u_engine.claim_valid && u_engine.u_sched.owned[u_engine.u_sched.claim_bank]) && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        for (int user = 0; user < 3; user++) begin
          send_candidates(bases[user], lengths[user], 1, good_frames(1), 1'b0);
        end
        waited = 0;
        while (u_engine.u_sched.release_timer[u_engine.u_sched.claim_bank] != 10'(trigger) && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        read_times.delete();
        grant_at = -1;
        fill_done_at = -1;
        read_record = 1'b1;
        hold_from = '1;
        waited = 0;
        while (read_times.size() < 16 && waited < 5000) begin
          @(posedge clk);
          waited++;
        end
        read_record = 1'b0;
        checks++;
        if (read_times.size() != 16 || grant_at < 0 || fill_done_at < 0) begin
          $display("ERROR: bank release %0d cycles ahead: %0d of 16 beats, grant at %0d, end at %0d", trigger,
                   read_times.size(), grant_at, fill_done_at);
          errors++;
        end else begin
          expected_first = (grant_at > fill_done_at) ? int'(grant_at) + 1 : int'(read_times[7]) + 2;
          $display("[tb] grant %0d cycles from the user's end: next user's first beat %0d cycles after the last",
                   grant_at - fill_done_at, read_times[8] - read_times[7]);
          if (grant_at == fill_done_at) begin
            same_cycle++;
          end
          if (read_times[8] != expected_first) begin
            $display("ERROR: grant %0d cycles from the user's end: next user's first beat at %0d, expected %0d",
                     grant_at - fill_done_at, read_times[8], expected_first);
            errors++;
          end
        end
        wait_idle(20000);
      end
      r_valid_percent = 85;
      ar_ready_percent = 70;
      expect_seen("grants in the cycle of the previous user's end", same_cycle);
    end

    // A well-framed candidate beyond the count sets ERR.cand_count at once
    $display("[tb] candidate beyond the count, user's end much later");
    begin
      logic [39:0] base;
      longint beyond_last;
      apb_write(12'h010, 32'h1, 1'b0);
      apb_write(12'h00C, 32'h010, 1'b0);
      apb_write(12'h008, 32'h7f, 1'b0);
      cand_valid_percent = 100;
      base = next_base;
      next_base = next_base + 40'h10_0000;
      push_user(base, 8, 1);
      send_candidates(base, 8, 1, good_frames(1), 1'b0, 1'b0);
      wait_idle(20000);
      count_error_at = -1;
      send_candidates(base, 8, 0, good_frames(1), 1'b0, 1'b0);
      for (int waited = 0; cand_queue.size() > 0 && waited < 5000; waited++) begin
        @(posedge clk);
      end
      repeat (200) @(posedge clk);
      beyond_last = cand_last_at;
      expect_read(12'h008, 32'h7f, 32'h10);
      checks++;
      if (count_error_at < beyond_last) begin
        $display("ERROR: ERR.cand_count not set 200 cycles after the candidate beyond the count");
        errors++;
      end else begin
        $display("[tb] ERR.cand_count rose %0d cycles after the beat with cand_last", count_error_at - beyond_last);
        if (count_error_at > beyond_last + 4) begin
          $display("ERROR: ERR.cand_count rose more than 4 cycles after the candidate beyond the count");
          errors++;
        end
      end
      repeat (5) @(posedge pclk);
      checks++;
      if (!irq) begin
        $display("ERROR: irq low with ERR.cand_count set and enabled");
        errors++;
      end
      send_candidates(base, 8, 0, good_frames(1), 1'b0);
      wait_idle(20000);
      apb_write(12'h008, 32'h7f, 1'b0);
      apb_write(12'h00C, 32'h100, 1'b0);
      cand_valid_percent = 80;
    end

    // Core reset alone in mid-fetch and mid-candidate
    $display("[tb] core reset in mid-traffic");
    run_user(512, 4, good_frames(4), 1'b0);
    repeat (700) @(posedge clk);
    core_reset(3);
    // Offer candidates and an APB access at once after the release
    send_candidates(next_base, 64, 3, good_frames(3), 1'b0);
    expect_read(12'h004, 32'h31c, 32'h0);
    expect_read(12'h008, 32'h7f, 32'h0);
    push_user(next_base, 64, 3);
    next_base = next_base + 40'h10_0000;
    wait_idle(20000);

    // Core reset of one cycle while an APB request is outstanding
    $display("[tb] core reset during an APB access");
    apb_write(12'h028, 32'd8, 1'b0);
    apb_write(12'h02C, 32'd1, 1'b0);
    apb_write(12'h020, 32'h0700_0000, 1'b0);
    apb_write(12'h024, 32'h0, 1'b0);
    users_before = ar_count;
    axi_check_ar = 0;
    pulse_on_request = 1'b1;
    apb_access(1'b1, 12'h034, 32'd1, data, error);
    checks++;
    if (!error) begin
      $display("ERROR: APB access across a core reset completed without pslverr");
      errors++;
    end
    repeat (300) @(posedge clk);
    expect_read(12'h004, 32'h1c, 32'h0);
    checks++;
    if (ar_count != users_before) begin
      $display("ERROR: the dropped push issued a read");
      errors++;
    end
    axi_check_ar = 1;
    run_user(16, 2, good_frames(2), 1'b0);
    wait_idle(20000);

    // APB reset alone: the core carries on
    $display("[tb] APB reset in mid-traffic");
    apb_write(12'h00C, 32'h17f, 1'b0);
    run_user(256, 3, good_frames(3), 1'b0);
    repeat (400) @(posedge clk);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #1;
    presetn = 1'b1;
    expect_read(12'h000, 32'hffff0000, 32'h4B56_0000);
    expect_read(12'h00C, 32'hffffffff, 32'h0);
    wait_idle(20000);
    expect_read(12'h008, 32'h7f, 32'h0);

    checks++;
    if (reset_handshakes != 0) begin
      $display("ERROR: %0d handshakes while the top was in reset", reset_handshakes);
      errors++;
    end

    expect_seen("cycles a start waited for output credit", credit_blocked);
    expect_seen("cycles a start waited for gather spacing", gap_blocked);
    expect_seen("cycles read data waited for a bank", read_ahead);
    expect_seen("cycles candidates waited for a staging buffer", buffer_wait);
    expect_seen("starts on a new bank inside the previous microbatch", user_overlap);
    $display("[tb] %0d results checked", results_seen);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd2_000_000_000);
    $display("ERROR: simulation time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
