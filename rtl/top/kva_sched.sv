// Microbatch scheduler
module kva_sched
  import kva_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Descriptor push from the registers
  input  logic         push_valid,
  input  logic [27:0]  push_page,
  input  logic [9:0]   push_length,
  input  logic [15:0]  push_count,
  output logic         push_ok,

  // Descriptor queue head for the reader
  output logic         desc_valid,
  output logic [27:0]  desc_page,
  output logic [9:0]   desc_length,
  output logic [15:0]  desc_count,
  input  logic         desc_take,

  // Bank claim and fill from the reader
  input  logic         claim_valid,
  input  logic [9:0]   claim_length,
  input  logic [15:0]  claim_count,
  output logic         claim_grant,
  input  logic         fill_done,

  // Staging target for the candidate input
  output logic         target_ok,
  output logic         target_discard,
  output logic         target_buffer,
  output logic [1:0]   target_lane,
  input  logic         frame_end,
  input  logic         frame_good,
  input  logic         frame_user_last,

  // Bias-table write
  input  logic         bias_valid,
  input  logic [2:0]   bias_head,
  input  logic [5:0]   bias_entry,
  input  logic [15:0]  bias_data,
  output logic         bias_ok,

  // Microbatch start, registered
  output logic         start,
  output logic         start_buffer,
  output logic         start_bank,
  output logic [9:0]   start_length,
  output logic [15:0]  start_recip,
  output logic [2:0]   start_lanes,
  output logic [1:0]   start_lane_count,
  output logic         start_user_last,

  // Bias write toward the tiles, registered
  output logic         cfg_valid,
  output logic [2:0]   cfg_head,
  output logic [5:0]   cfg_addr,
  output logic [15:0]  cfg_data,

  // Output buffer credit and user completion
  input  logic         beat_free,
  output logic         count_error,
  output logic [1:0]   user_skipped,

  // Status
  output logic [2:0]   queue_level,
  output logic [1:0]   bank_owned,
  output logic         active
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CREDIT = 2 * 4 * LANES;

  // Fetch latency from the last beat's handshake to the farthest tile's last
  // SRAM write, as built: port, two through-bus registers, branch register,
  // second half, tile input register.
  localparam int FILL_LATENCY = 6;

  // A buffer or bank used by a start decided in cycle t is free again for
  // writes decided from t + n + 24, which reach the tiles at start + n + 24.
  localparam int REUSE_DELAY = 23;

  // Bias writes wait until the last result has left every tile
  localparam int BUSY_DELAY = RESULT_DELAY + LANES;

  // Descriptor queue
  logic [27:0] queue_page [QUEUE_DEPTH];
  logic [9:0]  queue_length [QUEUE_DEPTH];
  logic [15:0] queue_count [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        push;

  // Banks
  logic [1:0]  owned;
  logic [1:0]  full;
  logic [1:0]  cands_done;
  logic [1:0]  last_marked;
  logic [2:0]  fill_timer [2];
  logic [9:0]  release_timer [2];
  logic [1:0]  pending [2];
  logic [9:0]  bank_length [2];
  logic [15:0] bank_count [2];
  logic [15:0] bank_recip [2];
  logic [1:0]  recip_done;
  logic [1:0]  release_bank;
  logic        claim_bank;
  logic        fill_bank;

  // Candidate side
  logic        cand_bank;
  logic [15:0] accepted;
  logic [15:0] accepted_next;
  logic        fill_buffer;
  logic [1:0]  open_lanes;
  logic [1:0]  open_next;
  logic        good_in_count;
  logic        close;
  logic        close_last;
  logic        user_end;

  // Staging buffers
  logic [1:0]  staged;
  logic [1:0]  staged_lanes [2];
  logic [1:0]  staged_last;
  logic [1:0]  staged_bank;
  logic [9:0]  buffer_timer [2];

  // Start decision
  logic        start_buffer_next;
  logic        start_bank_next;
  logic [9:0]  length_next;
  logic        start_now;
  logic [9:0]  spacing_timer;
  logic [9:0]  gather_gap;
  logic [9:0]  busy_timer;
  logic [4:0]  credit;
  logic        bias_now;

  logic        queue_level_full;

  // Queue the descriptors, taking a push and a pop in the same cycle
  assign queue_level_full = (queue_level == 3'(QUEUE_DEPTH));
  assign push_ok = !queue_level_full || desc_take;
  assign push = push_valid && push_ok;
  assign desc_valid = (queue_level != 3'd0);
  assign desc_page = queue_page[queue_read];
  assign desc_length = queue_length[queue_read];
  assign desc_count = queue_count[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_level <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (desc_take) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_level <= queue_level + 3'(push) - 3'(desc_take);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_page[queue_write] <= push_page;
      queue_length[queue_write] <= push_length;
      queue_count[queue_write] <= push_count;
    end
  end

  // Grant banks in user order, as soon as the claimed bank is free
  assign claim_grant = claim_valid && !owned[claim_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_bank <= 1'b0;
      fill_bank <= 1'b0;
    end else begin
      if (claim_grant) begin
        claim_bank <= !claim_bank;
      end
      if (fill_done) begin
        fill_bank <= !fill_bank;
      end
    end
  end

  // Candidate bookkeeping
  assign target_discard = (accepted == bank_count[cand_bank]);
  assign target_ok = owned[cand_bank] && !cands_done[cand_bank]
                     && (target_discard || (!staged[fill_buffer] && (buffer_timer[fill_buffer] == 10'd0)));
  assign target_buffer = fill_buffer;
  assign target_lane = open_lanes;

  assign good_in_count = frame_end && frame_good && !target_discard;
  assign accepted_next = accepted + 16'(good_in_count);
  assign open_next = open_lanes + 2'(good_in_count);
  assign user_end = frame_end && frame_user_last;
  assign close_last = (accepted_next == bank_count[cand_bank]) || user_end;
  assign close = frame_end && (open_next != 2'd0)
                 && ((open_next == 2'(LANES)) || close_last);

  // Report a well-framed candidate beyond the count as it is discarded, and too few at the user's end
  assign count_error = (frame_end && frame_good && target_discard)
                       || (user_end && (accepted_next != bank_count[cand_bank]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_bank <= 1'b0;
      accepted <= '0;
      fill_buffer <= 1'b0;
      open_lanes <= '0;
    end else if (frame_end) begin
      if (user_end) begin
        cand_bank <= !cand_bank;
        accepted <= '0;
      end else begin
        accepted <= accepted_next;
      end
      if (close) begin
        fill_buffer <= !fill_buffer;
        open_lanes <= '0;
      end else begin
        open_lanes <= open_next;
      end
    end
  end

  // Start the buffers in the order they were staged
  assign start_bank_next = staged_bank[start_buffer_next];
  assign length_next = bank_length[start_bank_next];
  assign bias_now = bias_valid && bias_ok;
  assign start_now = staged[start_buffer_next] && full[start_bank_next]
                     && (credit >= 5'(4 * LANES)) && (spacing_timer == 10'd0)
                     && (length_next >= gather_gap) && !bias_now;

  assign bias_ok = (busy_timer == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_buffer_next <= 1'b0;
      spacing_timer <= '0;
      gather_gap <= '0;
      busy_timer <= '0;
      credit <= 5'(CREDIT);
      start <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      start <= start_now;
      cfg_valid <= bias_now;
      credit <= credit + 5'(beat_free) - (start_now ? 5'(4 * staged_lanes[start_buffer_next]) : 5'd0);
      if (start_now) begin
        start_buffer_next <= !start_buffer_next;
        spacing_timer <= length_next;
        gather_gap <= length_next + 10'(4 * LANES - 1);
        busy_timer <= length_next + 10'(BUSY_DELAY);
      end else begin
        if (spacing_timer != 10'd0) begin
          spacing_timer <= spacing_timer - 10'd1;
        end
        if (gather_gap != 10'd0) begin
          gather_gap <= gather_gap - 10'd1;
        end
        if (busy_timer != 10'd0) begin
          busy_timer <= busy_timer - 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      start_buffer <= start_buffer_next;
      start_bank <= start_bank_next;
      start_length <= length_next;
      start_recip <= bank_recip[start_bank_next];
      start_lanes <= 3'((4'd1 << staged_lanes[start_buffer_next]) - 4'd1);
      start_lane_count <= staged_lanes[start_buffer_next];
      start_user_last <= staged_last[start_buffer_next];
    end
    if (bias_now) begin
      cfg_head <= bias_head;
      cfg_addr <= bias_entry;
      cfg_data <= bias_data;
    end
  end

  // Stage a buffer when it closes and keep it busy until its microbatch has used its own token
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic closing;
    logic starting;

    assign closing = close && (fill_buffer == 1'(buffer));
    assign starting = start_now && (start_buffer_next == 1'(buffer));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged[buffer] <= 1'b0;
        staged_last[buffer] <= 1'b0;
        buffer_timer[buffer] <= '0;
      end else begin
        if (closing) begin
          staged[buffer] <= 1'b1;
          staged_last[buffer] <= close_last;
        end else if (starting) begin
          staged[buffer] <= 1'b0;
        end else if (user_end && !close && staged[buffer] && (staged_bank[buffer] == cand_bank)
                     && (fill_buffer != 1'(buffer))) begin
          // A user that ends on a dropped candidate makes its last staged microbatch the last
          staged_last[buffer] <= 1'b1;
        end
        if (starting) begin
          buffer_timer[buffer] <= length_next + 10'(REUSE_DELAY);
        end else if (buffer_timer[buffer] != 10'd0) begin
          buffer_timer[buffer] <= buffer_timer[buffer] - 10'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (closing) begin
        staged_lanes[buffer] <= open_next;
        staged_bank[buffer] <= cand_bank;
      end
    end
  end

  // Bank ownership, fill and release
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic granting;
    logic filling;
    logic starting;
    logic closing;
    logic recip_start;

    assign granting = claim_grant && (claim_bank == 1'(bank));
    assign filling = fill_done && (fill_bank == 1'(bank));
    assign starting = start_now && (start_bank_next == 1'(bank));
    assign closing = close && (cand_bank == 1'(bank));
    assign release_bank[bank] = owned[bank] && cands_done[bank] && full[bank]
                                && (pending[bank] == 2'd0) && (release_timer[bank] == 10'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owned[bank] <= 1'b0;
        full[bank] <= 1'b0;
        cands_done[bank] <= 1'b0;
        last_marked[bank] <= 1'b0;
        fill_timer[bank] <= '0;
        release_timer[bank] <= '0;
        pending[bank] <= '0;
        recip_start <= 1'b0;
      end else begin
        recip_start <= granting;

        if (granting) begin
          owned[bank] <= 1'b1;
          full[bank] <= 1'b0;
          cands_done[bank] <= 1'b0;
          last_marked[bank] <= 1'b0;
        end else if (release_bank[bank]) begin
          owned[bank] <= 1'b0;
          full[bank] <= 1'b0;
        end else begin
          if (fill_timer[bank] == 3'd1) begin
            full[bank] <= 1'b1;
          end
          if (user_end && (cand_bank == 1'(bank))) begin
            cands_done[bank] <= 1'b1;
          end
          if (starting && staged_last[start_buffer_next]) begin
            last_marked[bank] <= 1'b1;
          end
        end

        if (filling) begin
          fill_timer[bank] <= 3'(FILL_LATENCY - 1);
        end else if (fill_timer[bank] != 3'd0) begin
          fill_timer[bank] <= fill_timer[bank] - 3'd1;
        end

        if (starting) begin
          release_timer[bank] <= length_next + 10'(REUSE_DELAY);
        end else if (release_timer[bank] != 10'd0) begin
          release_timer[bank] <= release_timer[bank] - 10'd1;
        end

        pending[bank] <= pending[bank] + 2'(closing) - 2'(starting);
      end
    end

    always_ff @(posedge clk) begin
      if (granting) begin
        bank_length[bank] <= claim_length;
        bank_count[bank] <= claim_count;
      end
    end

    // Compute the bank's 1/n in the cycle after its grant. Each bank has its own
    // unit, so two grants in a row need not wait for each other. The result is
    // held until the next grant, which comes only after the bank's last start.
    kva_recip u_recip (
      .clk(clk),
      .rst_n(rst_n),
      .start(recip_start),
      .length(bank_length[bank]),
      .done(recip_done[bank]),
      .recip(bank_recip[bank])
    );
  end

  // A user with no result carrying res_user_last completes at its release
  assign user_skipped = release_bank & ~last_marked;

  assign bank_owned = owned;
  assign active = (queue_level != 3'd0) || (owned != 2'b00) || (staged != 2'b00) || (busy_timer != 10'd0)
                  || (credit != 5'(CREDIT)) || (open_lanes != 2'd0) || (accepted != 16'd0);

  // Starts keep the tile's spacing rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !start_now || (spacing_timer == 10'd0));

  // A started microbatch never reads a bank that is still filling
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !start_now || (owned[start_bank_next] && full[start_bank_next]));

  // A bank's 1/n is ready 12 cycles after its grant and the bank is full 15 or
  // more after it, so a start never waits for the reciprocal
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !start_now || recip_done[start_bank_next]);

  // Credit never goes negative
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit <= 5'(CREDIT));

endmodule
