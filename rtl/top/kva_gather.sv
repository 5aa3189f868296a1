// Result gather and output buffer
module kva_gather
  import kva_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tile result ports, indexed by head
  input  logic         tile_res_valid [HEADS],
  input  logic [1:0]   tile_res_lane [HEADS],
  input  logic [255:0] tile_res_data [HEADS],

  // One command per started microbatch
  input  logic         command_valid,
  input  logic [9:0]   command_length,
  input  logic [1:0]   command_lanes,
  input  logic         command_user_last,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [511:0] res_data,
  output logic         res_last,
  output logic         res_user_last,

  output logic         beat_free,
  output logic         user_sent,
  output logic         active
);

  localparam int COLUMNS = 4;
  localparam int SLOTS = 2 * LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COMMANDS = 4;

  // A command arrives with the start, three cycles before the tiles see it.
  // Lane 0 leaves the tiles at start + n + RESULT_DELAY, is held one cycle
  // later, and the chain control takes three registers to reach the taps.
  localparam int DRAIN_DELAY = RESULT_DELAY + 1;
  localparam int ENTRIES = 4 * SLOTS;
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 512 / GROUPS;

  // Microbatch commands, due at an absolute cycle count
  logic [10:0] now;
  logic [10:0] now_next;
  logic [10:0] command_due [COMMANDS];
  logic [COMMANDS-1:0] command_reached;
  logic [COMMANDS-1:0][1:0] command_final_lane;
  logic [COMMANDS-1:0] command_single;
  logic [COMMANDS-1:0] command_last;
  logic [1:0]  command_write;
  logic [1:0]  command_read;
  logic [2:0]  command_fill;
  logic        command_pop;
  logic        head_due;

  // Drain sequencer
  logic        draining;
  logic [1:0]  drain_lane;
  logic [1:0]  drain_wait;
  logic        drain_final;
  logic        load_final;
  logic        load;
  logic [1:0]  load_lane;
  logic        load_user_last;

  // Chain control on its way to the column taps
  logic [1:0]  control_valid;
  logic [1:0][1:0] control_lane;
  logic [1:0]  control_user_last;

  // Hold registers and the westward chain
  logic [511:0] hold [COLUMNS][LANES];
  logic [511:0] chain [COLUMNS];
  logic [COLUMNS-1:0] chain_valid;
  logic [1:0]   chain_column [COLUMNS];
  logic         chain_user_last [COLUMNS];

  // Output buffer
  logic [255:0] buffer_half [SLOTS][4][2];
  logic [511:0] buffer_beat [SLOTS][4];
  logic [SLOTS-1:0] slot_user_last;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [1:0]   read_beat;
  logic [GROUPS-1:0][ENTRIES-1:0] read_select;
  logic [511:0] read_data;
  logic [4:0]   ready_beats;
  logic [SLOT_BITS:0] used_slots;
  logic         slot_complete;
  logic         slot_release;

  // Two-entry output slice
  logic         read_valid;
  logic         read_last;
  logic         read_user_last;
  logic         advance;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_last;
  logic         skid_user_last;
  logic         output_take;

  // Count cycles for the command due times
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      now_next <= 11'd1;
    end else begin
      now <= now_next;
      now_next <= now_next + 11'd1;
    end
  end

  // Queue the commands in start order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= '0;
      command_read <= '0;
      command_fill <= '0;
    end else begin
      if (command_valid) begin
        command_write <= command_write + 2'd1;
      end
      if (command_pop) begin
        command_read <= command_read + 2'd1;
      end
      command_fill <= command_fill + 3'(command_valid) - 3'(command_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      command_due[command_write] <= now + 11'(command_length) + 11'(DRAIN_DELAY);
      command_final_lane[command_write] <= command_lanes - 2'd1;
      command_single[command_write] <= (command_lanes == 2'd1);
      command_last[command_write] <= command_user_last;
    end
  end

  // Flag each command a cycle ahead of its due time, so the head's test is one bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_reached <= '0;
    end else begin
      for (int entry = 0; entry < COMMANDS; entry++) begin
        if (command_valid && (command_write == 2'(entry))) begin
          command_reached[entry] <= 1'b0;
        end else if (command_due[entry] == now_next) begin
          command_reached[entry] <= 1'b1;
        end
      end
    end
  end

  assign head_due = (command_fill != 3'd0) && command_reached[command_read];

  // Load one lane into the chain every four cycles
  assign load = (!draining && head_due) || (draining && (drain_wait == 2'd0));
  assign load_lane = draining ? drain_lane : 2'd0;
  assign load_final = draining ? drain_final : command_single[command_read];
  assign load_user_last = command_last[command_read] && load_final;
  assign command_pop = load && load_final;

  // Decide at each load whether the next lane is the command's last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_lane <= '0;
      drain_wait <= '0;
      drain_final <= 1'b0;
    end else if (load) begin
      draining <= !command_pop;
      drain_lane <= load_lane + 2'd1;
      drain_wait <= 2'd3;
      drain_final <= (load_lane + 2'd1 == command_final_lane[command_read]);
    end else if (draining) begin
      drain_wait <= drain_wait - 2'd1;
    end
  end

  // Carry the chain control east: decision, through register, then a tap register per column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid <= '0;
    end else begin
      control_valid[0] <= load;
      control_valid[1] <= control_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    control_lane[0] <= load_lane;
    control_user_last[0] <= load_user_last;
    control_lane[1] <= control_lane[0];
    control_user_last[1] <= control_user_last[0];
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [511:0] chain_source;
    logic         chain_source_valid;
    logic [1:0]   chain_source_column;
    logic         chain_source_user_last;
    logic         tap_valid;
    logic [1:0]   tap_lane;
    logic         tap_user_last;

    // Give each column its own copy of the control, near its chain register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_valid <= 1'b0;
      end else begin
        tap_valid <= control_valid[1];
      end
    end

    always_ff @(posedge clk) begin
      tap_lane <= control_lane[1];
      tap_user_last <= control_user_last[1];
    end

    // Capture lane j of both tiles of the column
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar row = 0; row < 2; row++) begin : g_row
        localparam int HEAD = column + COLUMNS * row;

        logic capture;
        logic fresh;

        assign capture = tile_res_valid[HEAD] && (tile_res_lane[HEAD] == 2'(lane));

        // Track that the lane was captured before the chain takes it
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            fresh <= 1'b0;
          end else if (capture) begin
            fresh <= 1'b1;
          end else if (tap_valid && (tap_lane == 2'(lane))) begin
            fresh <= 1'b0;
          end
        end

        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          !(tap_valid && (tap_lane == 2'(lane))) || (fresh && !capture));

        kva_gated_reg #(.WIDTH(256)) u_hold (
          .clk(clk),
          .scan_en(scan_en),
          .enable(capture),
          .d(tile_res_data[HEAD]),
          .q(hold[column][lane][256*row +: 256])
        );
      end
    end

    logic [511:0] hold_selected;

    // Pick the lane being loaded
    always_comb begin
      hold_selected = hold[column][0];
      for (int lane = 1; lane < LANES; lane++) begin
        if (tap_lane == 2'(lane)) begin
          hold_selected = hold[column][lane];
        end
      end
    end

    // Load the chain from the hold registers, or shift it west
    if (column == COLUMNS - 1) begin : g_east_end
      assign chain_source = hold_selected;
      assign chain_source_valid = 1'b0;
      assign chain_source_column = 2'(column);
      assign chain_source_user_last = 1'b0;
    end else begin : g_shift
      assign chain_source = tap_valid ? hold_selected : chain[column+1];
      assign chain_source_valid = chain_valid[column+1];
      assign chain_source_column = chain_column[column+1];
      assign chain_source_user_last = chain_user_last[column+1];

      // Lanes are loaded only when the chain has emptied
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !tap_valid || !chain_valid[column+1]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_valid[column] <= 1'b0;
      end else begin
        chain_valid[column] <= tap_valid || chain_source_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (tap_valid) begin
        chain_column[column] <= 2'(column);
        chain_user_last[column] <= tap_user_last;
      end else begin
        chain_column[column] <= chain_source_column;
        chain_user_last[column] <= chain_source_user_last;
      end
    end

    kva_gated_reg #(.WIDTH(512)) u_chain (
      .clk(clk),
      .scan_en(scan_en),
      .enable(tap_valid || chain_source_valid),
      .d(chain_source),
      .q(chain[column])
    );
  end

  // Write a column's two heads into the candidate's slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      for (genvar half = 0; half < 2; half++) begin : g_half
        localparam int LOW_COLUMN = 2 * (beat % 2) + half;
        localparam int ROW = beat / 2;

        kva_gated_reg #(.WIDTH(256)) u_half (
          .clk(clk),
          .scan_en(scan_en),
          .enable(chain_valid[0] && (write_slot == SLOT_BITS'(slot)) && (chain_column[0] == 2'(LOW_COLUMN))),
          .d(chain[0][256*ROW +: 256]),
          .q(buffer_half[slot][beat][half])
        );
      end

      assign buffer_beat[slot][beat] = {buffer_half[slot][beat][1], buffer_half[slot][beat][0]};
    end
  end

  assign slot_complete = chain_valid[0] && (chain_column[0] == 2'd3);
  assign slot_release = advance && (read_beat == 2'd3);

  // Move a beat into the slice whenever its skid entry is free, so res_ready
  // never reaches the read pointers
  assign read_valid = (ready_beats != 5'd0);
  assign advance = read_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      read_beat <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        read_select[group] <= ENTRIES'(1);
      end
      ready_beats <= '0;
      used_slots <= '0;
      slot_user_last <= '0;
    end else begin
      if (slot_complete) begin
        write_slot <= (write_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
        slot_user_last[write_slot] <= chain_user_last[0];
      end
      if (advance) begin
        read_beat <= read_beat + 2'd1;
        for (int group = 0; group < GROUPS; group++) begin
          read_select[group] <= {read_select[group][ENTRIES-2:0], read_select[group][ENTRIES-1]};
        end
      end
      if (slot_release) begin
        read_slot <= (read_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
      end
      ready_beats <= ready_beats + (slot_complete ? 5'd4 : 5'd0) - 5'(advance);
      used_slots <= used_slots + (SLOT_BITS+1)'(chain_valid[0] && (chain_column[0] == 2'd0))
                    - (SLOT_BITS+1)'(slot_release);
    end
  end

  // Select the next beat from a one-hot read pointer, copied for each group
  // of result bits to keep the select fanout low
  always_comb begin
    read_data = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int beat = 0; beat < 4; beat++) begin
          if (read_select[group][4 * slot + beat]) begin
            read_data[GROUP_BITS*group +: GROUP_BITS] = read_data[GROUP_BITS*group +: GROUP_BITS]
              | buffer_beat[slot][beat][GROUP_BITS*group +: GROUP_BITS];
          end
        end
      end
    end
  end

  assign read_last = (read_beat == 2'd3);
  assign read_user_last = (read_beat == 2'd3) && slot_user_last[read_slot];

  // Copy every advancing beat into the skid entry, which counts only while the output holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !res_ready;
    end else begin
      skid_valid <= advance && res_valid && !res_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      skid_last <= read_last;
      skid_user_last <= read_user_last;
    end
  end

  kva_gated_reg #(.WIDTH(512)) u_skid (
    .clk(clk),
    .scan_en(scan_en),
    .enable(advance),
    .d(read_data),
    .q(skid_data)
  );

  // Output register, moved only by res_ready; it takes the skid entry first
  assign output_take = !res_valid || res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_user_last <= 1'b0;
      beat_free <= 1'b0;
      user_sent <= 1'b0;
    end else begin
      if (output_take) begin
        res_valid <= skid_valid || read_valid;
      end
      if (output_take && (skid_valid || read_valid)) begin
        res_last <= skid_valid ? skid_last : read_last;
        res_user_last <= skid_valid ? skid_user_last : read_user_last;
      end
      beat_free <= advance;
      user_sent <= res_valid && res_ready && res_user_last;
    end
  end

  // Result data needs no reset: res_valid qualifies it. Hold it with a mux
  // rather than a clock gate, to keep the res_ready input off the clock path.
  always_ff @(posedge clk) begin
    if (output_take) begin
      res_data <= skid_valid ? skid_data : read_data;
    end
  end

  assign active = (command_fill != 3'd0) || draining || (used_slots != '0) || skid_valid || res_valid;

  // The skid entry fills only behind a held beat
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !skid_valid || res_valid);

  // The read pointer stays one-hot and follows the slot and beat counters
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_select[0] == (ENTRIES'(1) << (4 * read_slot + read_beat)));

  // The output buffer never takes more candidates than it holds
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) used_slots <= (SLOT_BITS+1)'(SLOTS));

  for (genvar group = 1; group < GROUPS; group++) begin : g_select_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_select[group] == read_select[0]);
  end

  // The last lane of a command matches its lane count
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !load || (load_final == (load_lane == command_final_lane[command_read])));

  // Commands never outrun the queue
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !command_valid || (command_fill < 3'(COMMANDS)));

endmodule
