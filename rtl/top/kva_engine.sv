// Falconet-KVA engine
module kva_engine
  import kva_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // AXI4 read manager
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [3:0]   axi_rid,

  // Candidate stream
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [511:0] cand_data,
  input  logic         cand_last,
  input  logic         cand_user_last,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [511:0] res_data,
  output logic         res_last,
  output logic         res_user_last,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COLUMNS = 4;

  // Cycles from an axi_r handshake to the second half at a tile's fetch pins,
  // and from there to the tile's SRAM write edge
  localparam int FETCH_NEAR_DELAY = 4;
  localparam int FETCH_FAR_DELAY = 5;
  localparam int TILE_WRITE_DELAY = 1;

  // Resets
  logic core_sync_n;
  logic apb_rst_n;
  logic [RESET_DEPTH-2:0] reset_trunk;
  logic [COLUMNS-1:0] reset_column;
  logic core_released;
  logic core_rst_n;

  // Reader
  logic         reader_arvalid;
  logic         reader_rready;
  logic         desc_valid;
  logic [27:0]  desc_page;
  logic [9:0]   desc_length;
  logic [15:0]  desc_count;
  logic         desc_take;
  logic         claim_valid;
  logic [9:0]   claim_length;
  logic [15:0]  claim_count;
  logic         claim_grant;
  logic         beat_valid;
  logic [2:0]   beat_head;
  logic [7:0]   beat_pair;
  logic         beat_bank;
  logic [511:0] beat_data;
  logic         fill_done;
  logic         axi_resp_error;
  logic         reader_active;

  // Candidate input
  logic         cand_in_ready;
  logic         target_ok;
  logic         target_discard;
  logic         target_buffer;
  logic [1:0]   target_lane;
  logic         bus_valid;
  logic [2:0]   bus_head;
  logic         bus_buffer;
  logic [1:0]   bus_lane;
  logic         bus_half;
  logic [255:0] bus_data;
  logic         frame_end;
  logic         frame_good;
  logic         frame_user_last;
  logic         frame_error;
  logic         cand_active;

  // Scheduler
  logic         push_valid;
  logic [27:0]  push_page;
  logic [9:0]   push_length;
  logic [15:0]  push_count;
  logic         push_ok;
  logic         bias_valid;
  logic [2:0]   bias_head;
  logic [5:0]   bias_entry;
  logic [15:0]  bias_data;
  logic         bias_ok;
  logic         start;
  logic         start_buffer;
  logic         start_bank;
  logic [9:0]   start_length;
  logic [15:0]  start_recip;
  logic [2:0]   start_lanes;
  logic [1:0]   start_lane_count;
  logic         start_user_last;
  logic         cfg_valid;
  logic [2:0]   cfg_head;
  logic [5:0]   cfg_addr;
  logic [15:0]  cfg_data;
  logic         beat_free;
  logic         count_error;
  logic [1:0]   user_skipped;
  logic [2:0]   queue_level;
  logic [1:0]   bank_owned;
  logic         sched_active;

  // Gather
  logic         gather_res_valid;
  logic         user_sent;
  logic         gather_active;

  // Tile ports
  logic         tile_fetch_valid [HEADS];
  logic         tile_fetch_half [HEADS];
  logic         tile_fetch_bank [HEADS];
  logic [7:0]   tile_fetch_addr [HEADS];
  logic [255:0] tile_fetch_data [HEADS];
  logic         tile_cand_valid [HEADS];
  logic         tile_cand_buf [HEADS];
  logic [1:0]   tile_cand_lane [HEADS];
  logic         tile_cand_half [HEADS];
  logic [255:0] tile_cand_data [HEADS];
  logic         tile_mb_start [HEADS];
  logic         tile_mb_buf [HEADS];
  logic         tile_mb_bank [HEADS];
  logic [9:0]   tile_mb_len [HEADS];
  logic [15:0]  tile_mb_recip [HEADS];
  logic [2:0]   tile_mb_lanes [HEADS];
  logic         tile_cfg_valid [HEADS];
  logic [5:0]   tile_cfg_addr [HEADS];
  logic [15:0]  tile_cfg_data [HEADS];
  logic         tile_res_valid [HEADS];
  logic [1:0]   tile_res_lane [HEADS];
  logic [255:0] tile_res_data [HEADS];
  logic [15:0]  tile_scan_in [HEADS];
  logic [15:0]  tile_scan_out [HEADS];
  logic         tile_rst_n [HEADS];

  // Synchronize both resets
  kva_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_sync_n)
  );

  kva_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // Send the core reset to every column through the same depth. The top stays
  // in reset while any stage of the pipeline is low and one cycle beyond, so
  // even a short pulse covers the tiles' whole reset.
  always_ff @(posedge clk) begin
    reset_trunk <= {reset_trunk[RESET_DEPTH-3:0], core_sync_n};
    for (int column = 0; column < COLUMNS; column++) begin
      reset_column[column] <= reset_trunk[RESET_DEPTH-2];
    end
    core_released <= reset_column[0];
  end

  assign core_rst_n = core_sync_n && (&reset_trunk) && reset_column[0] && core_released;

  // Gate the handshake outputs with the reset port itself, so they fall in the
  // cycle rst_n falls, and with the stretched reset until the tiles are out
  assign axi_arvalid = reader_arvalid && core_rst_n && rst_n;
  assign axi_rready = reader_rready && core_rst_n && rst_n;
  assign cand_ready = cand_in_ready && core_rst_n && rst_n;
  assign res_valid = gather_res_valid && core_rst_n && rst_n;

  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'b01;
  assign axi_arid = 4'd0;

  // APB registers
  kva_apb_regs u_apb_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .queue_level(queue_level),
    .bank_owned(bank_owned),
    .busy(sched_active || reader_active || cand_active || gather_active),
    .axi_resp_error(axi_resp_error),
    .cand_frame_error(frame_error),
    .cand_count_error(count_error),
    .users_done({user_sent, user_skipped}),
    .push_valid(push_valid),
    .push_page(push_page),
    .push_length(push_length),
    .push_count(push_count),
    .push_ok(push_ok),
    .bias_valid(bias_valid),
    .bias_head(bias_head),
    .bias_entry(bias_entry),
    .bias_data(bias_data),
    .bias_ok(bias_ok)
  );

  // Scheduler
  kva_sched u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .push_valid(push_valid),
    .push_page(push_page),
    .push_length(push_length),
    .push_count(push_count),
    .push_ok(push_ok),
    .desc_valid(desc_valid),
    .desc_page(desc_page),
    .desc_length(desc_length),
    .desc_count(desc_count),
    .desc_take(desc_take),
    .claim_valid(claim_valid),
    .claim_length(claim_length),
    .claim_count(claim_count),
    .claim_grant(claim_grant),
    .fill_done(fill_done),
    .target_ok(target_ok),
    .target_discard(target_discard),
    .target_buffer(target_buffer),
    .target_lane(target_lane),
    .frame_end(frame_end),
    .frame_good(frame_good),
    .frame_user_last(frame_user_last),
    .bias_valid(bias_valid),
    .bias_head(bias_head),
    .bias_entry(bias_entry),
    .bias_data(bias_data),
    .bias_ok(bias_ok),
    .start(start),
    .start_buffer(start_buffer),
    .start_bank(start_bank),
    .start_length(start_length),
    .start_recip(start_recip),
    .start_lanes(start_lanes),
    .start_lane_count(start_lane_count),
    .start_user_last(start_user_last),
    .cfg_valid(cfg_valid),
    .cfg_head(cfg_head),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .beat_free(beat_free),
    .count_error(count_error),
    .user_skipped(user_skipped),
    .queue_level(queue_level),
    .bank_owned(bank_owned),
    .active(sched_active)
  );

  // AXI4 reader
  kva_axi_reader u_axi_reader (
    .clk(clk),
    .rst_n(core_rst_n),
    .arvalid(reader_arvalid),
    .axi_arready(axi_arready),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .rready(reader_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .desc_valid(desc_valid),
    .desc_page(desc_page),
    .desc_length(desc_length),
    .desc_count(desc_count),
    .desc_take(desc_take),
    .claim_valid(claim_valid),
    .claim_length(claim_length),
    .claim_count(claim_count),
    .claim_grant(claim_grant),
    .beat_valid(beat_valid),
    .beat_head(beat_head),
    .beat_pair(beat_pair),
    .beat_bank(beat_bank),
    .beat_data(beat_data),
    .fill_done(fill_done),
    .resp_error(axi_resp_error),
    .active(reader_active)
  );

  // Candidate input
  kva_cand_in u_cand_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cand_valid(cand_valid),
    .ready(cand_in_ready),
    .cand_data(cand_data),
    .cand_last(cand_last),
    .cand_user_last(cand_user_last),
    .target_ok(target_ok),
    .target_discard(target_discard),
    .target_buffer(target_buffer),
    .target_lane(target_lane),
    .bus_valid(bus_valid),
    .bus_head(bus_head),
    .bus_buffer(bus_buffer),
    .bus_lane(bus_lane),
    .bus_half(bus_half),
    .bus_data(bus_data),
    .frame_end(frame_end),
    .frame_good(frame_good),
    .frame_user_last(frame_user_last),
    .frame_error(frame_error),
    .active(cand_active)
  );

  // Spine toward the tiles
  kva_fetch_spine u_fetch_spine (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_head(beat_head),
    .beat_pair(beat_pair),
    .beat_bank(beat_bank),
    .beat_data(beat_data),
    .cand_valid(bus_valid),
    .cand_head(bus_head),
    .cand_buffer(bus_buffer),
    .cand_lane(bus_lane),
    .cand_half(bus_half),
    .cand_data(bus_data),
    .start(start),
    .start_buffer(start_buffer),
    .start_bank(start_bank),
    .start_length(start_length),
    .start_recip(start_recip),
    .start_lanes(start_lanes),
    .cfg_valid(cfg_valid),
    .cfg_head(cfg_head),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .tile_fetch_valid(tile_fetch_valid),
    .tile_fetch_half(tile_fetch_half),
    .tile_fetch_bank(tile_fetch_bank),
    .tile_fetch_addr(tile_fetch_addr),
    .tile_fetch_data(tile_fetch_data),
    .tile_cand_valid(tile_cand_valid),
    .tile_cand_buf(tile_cand_buf),
    .tile_cand_lane(tile_cand_lane),
    .tile_cand_half(tile_cand_half),
    .tile_cand_data(tile_cand_data),
    .tile_mb_start(tile_mb_start),
    .tile_mb_buf(tile_mb_buf),
    .tile_mb_bank(tile_mb_bank),
    .tile_mb_len(tile_mb_len),
    .tile_mb_recip(tile_mb_recip),
    .tile_mb_lanes(tile_mb_lanes),
    .tile_cfg_valid(tile_cfg_valid),
    .tile_cfg_addr(tile_cfg_addr),
    .tile_cfg_data(tile_cfg_data)
  );

  // Result gather
  kva_gather u_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tile_res_valid(tile_res_valid),
    .tile_res_lane(tile_res_lane),
    .tile_res_data(tile_res_data),
    .command_valid(start),
    .command_length(start_length),
    .command_lanes(start_lane_count),
    .command_user_last(start_user_last),
    .res_valid(gather_res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_user_last(res_user_last),
    .beat_free(beat_free),
    .user_sent(user_sent),
    .active(gather_active)
  );

  // Scan chains run through the tiles in spine order: 0, 4, 1, 5, 2, 6, 3, 7
  for (genvar head = 0; head < HEADS; head++) begin : gen_tile
    localparam int COLUMN = head % COLUMNS;
    localparam int ROW = head / COLUMNS;
    localparam int PREVIOUS = (ROW == 1) ? COLUMN : COLUMN - 1 + COLUMNS;

    if (head == 0) begin : g_first
      assign tile_scan_in[head] = scan_in;
    end else begin : g_next
      assign tile_scan_in[head] = tile_scan_out[PREVIOUS];
    end

    assign tile_rst_n[head] = reset_column[COLUMN];

    kva_tile u_tile (
      .clk(clk),
      .rst_n(tile_rst_n[head]),
      .fetch_valid(tile_fetch_valid[head]),
      .fetch_half(tile_fetch_half[head]),
      .fetch_bank(tile_fetch_bank[head]),
      .fetch_addr(tile_fetch_addr[head]),
      .fetch_data(tile_fetch_data[head]),
      .cand_valid(tile_cand_valid[head]),
      .cand_buf(tile_cand_buf[head]),
      .cand_lane(tile_cand_lane[head]),
      .cand_half(tile_cand_half[head]),
      .cand_data(tile_cand_data[head]),
      .mb_start(tile_mb_start[head]),
      .mb_buf(tile_mb_buf[head]),
      .mb_bank(tile_mb_bank[head]),
      .mb_len(tile_mb_len[head]),
      .mb_recip(tile_mb_recip[head]),
      .mb_lanes(tile_mb_lanes[head]),
      .cfg_valid(tile_cfg_valid[head]),
      .cfg_addr(tile_cfg_addr[head]),
      .cfg_data(tile_cfg_data[head]),
      .res_valid(tile_res_valid[head]),
      .res_lane(tile_res_lane[head]),
      .res_data(tile_res_data[head]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(tile_scan_in[head]),
      .scan_out(tile_scan_out[head])
    );
  end

  assign scan_out = tile_scan_out[HEADS-1];

  // Fetch path: each handshake reaches the port register, and its second half
  // reaches the tile's pins on time, so the farthest SRAM write is within 8 cycles
  assert property (@(posedge clk) (FETCH_FAR_DELAY + TILE_WRITE_DELAY) <= 8);

  // Count cycles since the core's reset for the checks that look back
  // A reset shorter than a check's depth clears registers that $past would still
  // see in flight, so each such check waits out its depth. Only the checks read
  // this count, so synthesis removes it.
  localparam int CHECK_DEPTH = FETCH_FAR_DELAY;
  logic [$clog2(CHECK_DEPTH+1)-1:0] check_age;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      check_age <= '0;
    end else if (check_age != CHECK_DEPTH) begin
      check_age <= check_age + 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || check_age < 1)
    beat_valid == $past(axi_rvalid && axi_rready));

  for (genvar head = 0; head < HEADS; head++) begin : g_fetch_check
    localparam int DELAY = ((head % COLUMNS) < 2) ? FETCH_NEAR_DELAY : FETCH_FAR_DELAY;

    assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || check_age < (DELAY - 1))
      (tile_fetch_valid[head] && tile_fetch_half[head]) == $past(beat_valid && (beat_head == 3'(head)), DELAY - 1));
  end

  // Handshakes stay quiet while the core or any tile is in reset
  assert property (@(posedge clk)
    core_rst_n || (!(axi_arvalid && axi_arready) && !(axi_rvalid && axi_rready)
                   && !(cand_valid && cand_ready) && !(res_valid && res_ready)));

  for (genvar head = 0; head < HEADS; head++) begin : g_reset_check
    assert property (@(posedge clk) disable iff ($isunknown({tile_rst_n[head], core_rst_n}))
      tile_rst_n[head] || !core_rst_n);
  end

  // Track the tile contract windows at the pins of tile 0
  logic [1:0][9:0] bank_read_window;
  logic [1:0][9:0] buffer_window;
  logic [10:0] since_start;
  logic [9:0]  last_length;
  logic        started_once;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      since_start <= '0;
      started_once <= 1'b0;
      for (int index = 0; index < 2; index++) begin
        bank_read_window[index] <= '0;
        buffer_window[index] <= '0;
      end
    end else begin
      if (tile_mb_start[0]) begin
        since_start <= 11'd1;
        last_length <= tile_mb_len[0];
        started_once <= 1'b1;
      end else if (since_start != 11'h7ff) begin
        since_start <= since_start + 11'd1;
      end
      for (int index = 0; index < 2; index++) begin
        if (tile_mb_start[0] && (tile_mb_bank[0] == 1'(index))) begin
          bank_read_window[index] <= tile_mb_len[0] + 10'd23;
        end else if (bank_read_window[index] != 10'd0) begin
          bank_read_window[index] <= bank_read_window[index] - 10'd1;
        end
        if (tile_mb_start[0] && (tile_mb_buf[0] == 1'(index))) begin
          buffer_window[index] <= tile_mb_len[0] + 10'd23;
        end else if (buffer_window[index] != 10'd0) begin
          buffer_window[index] <= buffer_window[index] - 10'd1;
        end
      end
    end
  end

  for (genvar head = 0; head < HEADS; head++) begin : g_contract_check
    // No fetch write into a bank that a microbatch reads
    assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      !tile_fetch_valid[head] || ((bank_read_window[tile_fetch_bank[head]] == 10'd0)
                                  && !(tile_mb_start[0] && (tile_mb_bank[0] == tile_fetch_bank[head]))));

    // No staging write into a buffer before start + n + 24 of its last microbatch
    assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      !tile_cand_valid[head] || ((buffer_window[tile_cand_buf[head]] == 10'd0)
                                 && !(tile_mb_start[0] && (tile_mb_buf[0] == tile_cand_buf[head]))));

    // Every tile starts in the same cycle
    assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) tile_mb_start[head] == tile_mb_start[0]);
  end

  // Starts keep n + 1 apart and their gathers 4 * LANES apart
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    !(tile_mb_start[0] && started_once) || ((since_start >= 11'(last_length) + 11'd1)
      && ((12'(since_start) + 12'(tile_mb_len[0])) >= (12'(last_length) + 12'(4 * LANES)))));

endmodule
