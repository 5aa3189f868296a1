// Candidate stream input
module kva_cand_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Stream port
  input  logic         cand_valid,
  output logic         ready,
  input  logic [511:0] cand_data,
  input  logic         cand_last,
  input  logic         cand_user_last,

  // Staging target from the scheduler
  input  logic         target_ok,
  input  logic         target_discard,
  input  logic         target_buffer,
  input  logic [1:0]   target_lane,

  // Half beats for the spine
  output logic         bus_valid,
  output logic [2:0]   bus_head,
  output logic         bus_buffer,
  output logic [1:0]   bus_lane,
  output logic         bus_half,
  output logic [255:0] bus_data,

  // Framing events
  output logic         frame_end,
  output logic         frame_good,
  output logic         frame_user_last,
  output logic         frame_error,
  output logic         active
);

  localparam int DEPTH = 2;

  logic         port_valid;
  logic [511:0] port_data;
  logic         port_last;
  logic         port_user_last;

  logic [1:0]   fill_count;
  logic [1:0]   fill_count_next;
  logic         write_slot;
  logic         read_slot;
  logic [513:0] entry [DEPTH];

  logic         head_valid;
  logic [511:0] head_data;
  logic         head_last;
  logic         head_user_last;
  logic         dropping;
  logic [2:0]   beat_count;
  logic         second_half;
  logic         skip;
  logic         send;
  logic         pop;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cand_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= cand_data;
    port_last <= cand_last;
    port_user_last <= cand_user_last;
  end

  // Clock each buffer entry only when it is written
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    kva_gated_reg #(.WIDTH(514)) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(port_valid && (write_slot == 1'(slot))),
      .d({port_user_last, port_last, port_data}),
      .q(entry[slot])
    );
  end

  assign head_valid = (fill_count != 2'd0);
  assign {head_user_last, head_last, head_data} = entry[read_slot];

  // Send both halves to the head's tile, or drop the beat in one cycle
  assign skip = dropping || (target_ok && target_discard);
  assign send = head_valid && !skip && target_ok;
  assign pop = head_valid && (skip || (send && second_half));

  assign fill_count_next = fill_count + 2'(port_valid) - 2'(pop);

  // A handshake in this cycle reaches the buffer only in the next, so ready
  // reserves room for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      ready <= 1'b0;
    end else begin
      fill_count <= fill_count_next;
      if (port_valid) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      ready <= ({1'b0, fill_count_next} + {2'b00, ready}) < 3'(DEPTH);
    end
  end

  // Check the framing as each beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      beat_count <= '0;
      second_half <= 1'b0;
    end else begin
      if (send) begin
        second_half <= !second_half;
      end
      if (pop) begin
        if (dropping) begin
          dropping <= !head_last;
        end else if (head_last) begin
          beat_count <= '0;
        end else if (beat_count == 3'd7) begin
          dropping <= 1'b1;
          beat_count <= '0;
        end else begin
          beat_count <= beat_count + 3'd1;
        end
      end
    end
  end

  assign frame_end = pop && head_last;
  assign frame_good = !dropping && (beat_count == 3'd7);
  assign frame_user_last = head_user_last;
  assign frame_error = pop && !dropping && (head_last != (beat_count == 3'd7));

  // Drive the candidate bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      bus_head <= beat_count;
      bus_buffer <= target_buffer;
      bus_lane <= target_lane;
      bus_half <= second_half;
    end
  end

  // Copy the two data selects once for each 64-bit slice of the bus. One register
  // each drove 256 four-way selects and missed the clock by 79 ps after placement.
  logic [3:0] half_copy;
  logic [3:0] slot_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_copy <= '0;
      slot_copy <= '0;
    end else begin
      if (send) begin
        half_copy <= ~half_copy;
      end
      if (pop) begin
        slot_copy <= ~slot_copy;
      end
    end
  end

  // Load the data half on every cycle; bus_valid qualifies it. An enable would put
  // the scheduler's target decision on 256 flops.
  for (genvar slice = 0; slice < 4; slice++) begin : g_bus_slice
    always_ff @(posedge clk) begin
      if (half_copy[slice]) begin
        bus_data[64*slice +: 64] <= entry[slot_copy[slice]][256 + 64*slice +: 64];
      end else begin
        bus_data[64*slice +: 64] <= entry[slot_copy[slice]][64*slice +: 64];
      end
    end

    // Every copy follows its original
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (half_copy[slice] == second_half) && (slot_copy[slice] == read_slot));
  end

  assign active = port_valid || head_valid || dropping || (beat_count != 3'd0);

endmodule
