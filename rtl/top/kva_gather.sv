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

  // Microbatch commands, due at an absolute cycle count
  logic [10:0] now;
  logic [10:0] command_due [COMMANDS];
  logic [1:0]  command_lane_count [COMMANDS];
  logic [COMMANDS-1:0] command_last;
  logic [1:0]  command_write;
  logic [1:0]  command_read;
  logic [2:0]  command_fill;
  logic        command_pop;
  logic [10:0] due_distance;
  logic        head_due;

  // Drain sequencer
  logic        draining;
  logic [1:0]  drain_lane;
  logic [1:0]  drain_wait;
  logic        load;
  logic [1:0]  load_lane;
  logic        load_user_last;

  // Chain control on its way to the taps
  logic [2:0]  control_valid;
  logic [2:0][1:0] control_lane;
  logic [2:0]  control_user_last;

  // Hold registers and the westward chain
  logic [511:0] hold [COLUMNS][LANES];
  logic [511:0] chain [COLUMNS];
  logic [COLUMNS-1:0] chain_valid;
  logic [1:0]   chain_column [COLUMNS];
  logic         chain_user_last [COLUMNS];

  // Output buffer
  logic [255:0] buffer_half [SLOTS][4][2];
  logic [SLOTS-1:0] slot_user_last;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [1:0]   read_beat;
  logic [4:0]   ready_beats;
  logic [SLOT_BITS:0] used_slots;
  logic         slot_complete;
  logic         output_load;
  logic         slot_release;

  // Count cycles for the command due times
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 11'd1;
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
      command_lane_count[command_write] <= command_lanes;
      command_last[command_write] <= command_user_last;
    end
  end

  assign due_distance = command_due[command_read] - now;
  assign head_due = (command_fill != 3'd0) && ((due_distance == 11'd0) || due_distance[10]);

  // Load one lane into the chain every four cycles
  assign load = (!draining && head_due) || (draining && (drain_wait == 2'd0));
  assign load_lane = draining ? drain_lane : 2'd0;
  assign load_user_last = command_last[command_read] && (load_lane == command_lane_count[command_read] - 2'd1);
  assign command_pop = load && (load_lane == command_lane_count[command_read] - 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_lane <= '0;
      drain_wait <= '0;
    end else if (load) begin
      draining <= !command_pop;
      drain_lane <= load_lane + 2'd1;
      drain_wait <= 2'd3;
    end else if (draining) begin
      drain_wait <= drain_wait - 2'd1;
    end
  end

  // Carry the chain control east: decision, through register, tap register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        control_valid[stage] <= 1'b0;
      end
    end else begin
      control_valid[0] <= load;
      control_valid[1] <= control_valid[0];
      control_valid[2] <= control_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    control_lane[0] <= load_lane;
    control_user_last[0] <= load_user_last;
    for (int stage = 1; stage < 3; stage++) begin
      control_lane[stage] <= control_lane[stage-1];
      control_user_last[stage] <= control_user_last[stage-1];
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [511:0] chain_source;
    logic         chain_source_valid;
    logic [1:0]   chain_source_column;
    logic         chain_source_user_last;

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
          end else if (control_valid[2] && (control_lane[2] == 2'(lane))) begin
            fresh <= 1'b0;
          end
        end

        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          !(control_valid[2] && (control_lane[2] == 2'(lane))) || (fresh && !capture));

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
        if (control_lane[2] == 2'(lane)) begin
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
      assign chain_source = control_valid[2] ? hold_selected : chain[column+1];
      assign chain_source_valid = chain_valid[column+1];
      assign chain_source_column = chain_column[column+1];
      assign chain_source_user_last = chain_user_last[column+1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_valid[column] <= 1'b0;
      end else begin
        chain_valid[column] <= control_valid[2] || chain_source_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (control_valid[2]) begin
        chain_column[column] <= 2'(column);
        chain_user_last[column] <= control_user_last[2];
      end else begin
        chain_column[column] <= chain_source_column;
        chain_user_last[column] <= chain_source_user_last;
      end
    end

    kva_gated_reg #(.WIDTH(512)) u_chain (
      .clk(clk),
      .scan_en(scan_en),
      .enable(control_valid[2] || chain_source_valid),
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
    end
  end

  assign slot_complete = chain_valid[0] && (chain_column[0] == 2'd3);
  assign output_load = (!res_valid || res_ready) && (ready_beats != 5'd0);
  assign slot_release = output_load && (read_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      read_beat <= '0;
      ready_beats <= '0;
      used_slots <= '0;
      slot_user_last <= '0;
    end else begin
      if (slot_complete) begin
        write_slot <= (write_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
        slot_user_last[write_slot] <= chain_user_last[0];
      end
      if (output_load) begin
        read_beat <= read_beat + 2'd1;
      end
      if (slot_release) begin
        read_slot <= (read_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
      end
      ready_beats <= ready_beats + (slot_complete ? 5'd4 : 5'd0) - 5'(output_load);
      used_slots <= used_slots + (SLOT_BITS+1)'(chain_valid[0] && (chain_column[0] == 2'd0))
                    - (SLOT_BITS+1)'(slot_release);
    end
  end

  // Output register, moved only by res_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_user_last <= 1'b0;
      beat_free <= 1'b0;
      user_sent <= 1'b0;
    end else begin
      if (output_load) begin
        res_valid <= 1'b1;
        res_last <= (read_beat == 2'd3);
        res_user_last <= (read_beat == 2'd3) && slot_user_last[read_slot];
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
      beat_free <= output_load;
      user_sent <= res_valid && res_ready && res_user_last;
    end
  end

  // Result data needs no reset: res_valid qualifies it
  always_ff @(posedge clk) begin
    if (output_load) begin
      res_data <= {buffer_half[read_slot][read_beat][1], buffer_half[read_slot][read_beat][0]};
    end
  end

  assign active = (command_fill != 3'd0) || draining || (used_slots != '0) || res_valid;

  // Lanes are loaded only when the chain has emptied
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !control_valid[2] || !chain_valid[1]);

  // The output buffer never takes more candidates than it holds
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) used_slots <= (SLOT_BITS+1)'(SLOTS));

  // Commands never outrun the queue
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !command_valid || (command_fill < 3'(COMMANDS)));

endmodule
