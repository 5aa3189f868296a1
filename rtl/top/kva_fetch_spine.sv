// Eastward spine to the tiles
module kva_fetch_spine
  import kva_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fetch beats from the read data port register
  input  logic         beat_valid,
  input  logic [2:0]   beat_head,
  input  logic [7:0]   beat_pair,
  input  logic         beat_bank,
  input  logic [511:0] beat_data,

  // Candidate half beats
  input  logic         cand_valid,
  input  logic [2:0]   cand_head,
  input  logic         cand_buffer,
  input  logic [1:0]   cand_lane,
  input  logic         cand_half,
  input  logic [255:0] cand_data,

  // Microbatch start
  input  logic         start,
  input  logic         start_buffer,
  input  logic         start_bank,
  input  logic [9:0]   start_length,
  input  logic [15:0]  start_recip,
  input  logic [2:0]   start_lanes,

  // Bias-table write
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_head,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_data,

  // Tile ports, indexed by head
  output logic         tile_fetch_valid [HEADS],
  output logic         tile_fetch_half [HEADS],
  output logic         tile_fetch_bank [HEADS],
  output logic [7:0]   tile_fetch_addr [HEADS],
  output logic [255:0] tile_fetch_data [HEADS],
  output logic         tile_cand_valid [HEADS],
  output logic         tile_cand_buf [HEADS],
  output logic [1:0]   tile_cand_lane [HEADS],
  output logic         tile_cand_half [HEADS],
  output logic [255:0] tile_cand_data [HEADS],
  output logic         tile_mb_start [HEADS],
  output logic         tile_mb_buf [HEADS],
  output logic         tile_mb_bank [HEADS],
  output logic [9:0]   tile_mb_len [HEADS],
  output logic [15:0]  tile_mb_recip [HEADS],
  output logic [2:0]   tile_mb_lanes [HEADS],
  output logic         tile_cfg_valid [HEADS],
  output logic [5:0]   tile_cfg_addr [HEADS],
  output logic [15:0]  tile_cfg_data [HEADS]
);

  localparam int COLUMNS = 4;
  localparam int CONTROL_BITS = 1 + 2 + 1 + 1 + 1 + 10 + 16 + 3 + 6 + 16;

  // Through-bus for fetch beats: west of the keep-out, then east half
  logic         fetch_west_valid;
  logic [2:0]   fetch_west_head;
  logic [7:0]   fetch_west_pair;
  logic         fetch_west_bank;
  logic [511:0] fetch_west_data;
  logic         fetch_east_valid;
  logic [2:0]   fetch_east_head;
  logic [7:0]   fetch_east_pair;
  logic         fetch_east_bank;
  logic [511:0] fetch_east_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_west_valid <= 1'b0;
      fetch_east_valid <= 1'b0;
    end else begin
      fetch_west_valid <= beat_valid;
      fetch_east_valid <= fetch_west_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fetch_west_head <= beat_head;
      fetch_west_pair <= beat_pair;
      fetch_west_bank <= beat_bank;
    end
    if (fetch_west_valid) begin
      fetch_east_head <= fetch_west_head;
      fetch_east_pair <= fetch_west_pair;
      fetch_east_bank <= fetch_west_bank;
    end
  end

  kva_gated_reg #(.WIDTH(512)) u_fetch_west (
    .clk(clk),
    .scan_en(scan_en),
    .enable(beat_valid),
    .d(beat_data),
    .q(fetch_west_data)
  );

  kva_gated_reg #(.WIDTH(512)) u_fetch_east (
    .clk(clk),
    .scan_en(scan_en),
    .enable(fetch_west_valid),
    .d(fetch_west_data),
    .q(fetch_east_data)
  );

  // Branch one register per tile off the bus, columns 0 and 1 off the west register
  for (genvar head = 0; head < HEADS; head++) begin : g_fetch_tap
    localparam int COLUMN = head % COLUMNS;

    logic         source_valid;
    logic [2:0]   source_head;
    logic [7:0]   source_pair;
    logic         source_bank;
    logic [511:0] source_data;
    logic         capture;
    logic         first_half;
    logic         second_half;
    logic         branch_bank;
    logic [7:0]   branch_pair;
    logic [511:0] branch_data;

    if (COLUMN < 2) begin : g_west
      assign source_valid = fetch_west_valid;
      assign source_head = fetch_west_head;
      assign source_pair = fetch_west_pair;
      assign source_bank = fetch_west_bank;
      assign source_data = fetch_west_data;
    end else begin : g_east
      assign source_valid = fetch_east_valid;
      assign source_head = fetch_east_head;
      assign source_pair = fetch_east_pair;
      assign source_bank = fetch_east_bank;
      assign source_data = fetch_east_data;
    end

    assign capture = source_valid && (source_head == 3'(head));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_half <= 1'b0;
        second_half <= 1'b0;
      end else begin
        first_half <= capture;
        second_half <= first_half;
      end
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        branch_bank <= source_bank;
        branch_pair <= source_pair;
      end
    end

    kva_gated_reg #(.WIDTH(512)) u_branch (
      .clk(clk),
      .scan_en(scan_en),
      .enable(capture),
      .d(source_data),
      .q(branch_data)
    );

    // Send the two halves on consecutive cycles
    assign tile_fetch_valid[head] = first_half || second_half;
    assign tile_fetch_half[head] = second_half;
    assign tile_fetch_bank[head] = branch_bank;
    assign tile_fetch_addr[head] = branch_pair;
    assign tile_fetch_data[head] = second_half ? branch_data[511:256] : branch_data[255:0];
  end

  // Control through-bus: candidates, starts and bias writes travel together
  logic [CONTROL_BITS-1:0] control_in;
  logic [CONTROL_BITS-1:0] control_west;
  logic [CONTROL_BITS-1:0] control_east;
  logic [CONTROL_BITS-1:0] control_pad;
  logic [2:0]   cand_head_west;
  logic         cand_valid_west;
  logic         cand_valid_east;
  logic         cand_valid_pad;
  logic [2:0]   cand_head_east;
  logic [2:0]   cand_head_pad;
  logic [2:0]   cfg_head_west;
  logic [2:0]   cfg_head_east;
  logic [2:0]   cfg_head_pad;
  logic         cfg_valid_west;
  logic         cfg_valid_east;
  logic         cfg_valid_pad;
  logic         start_west;
  logic         start_east;
  logic         start_pad;
  logic [255:0] cand_data_west;
  logic [255:0] cand_data_east;
  logic [255:0] cand_data_pad;

  assign control_in = {cand_buffer, cand_lane, cand_half, start_buffer, start_bank, start_length,
                       start_recip, start_lanes, cfg_addr, cfg_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_west <= 1'b0;
      cand_valid_east <= 1'b0;
      cand_valid_pad <= 1'b0;
      cfg_valid_west <= 1'b0;
      cfg_valid_east <= 1'b0;
      cfg_valid_pad <= 1'b0;
      start_west <= 1'b0;
      start_east <= 1'b0;
      start_pad <= 1'b0;
    end else begin
      cand_valid_west <= cand_valid;
      cand_valid_east <= cand_valid_west;
      cand_valid_pad <= cand_valid_west;
      cfg_valid_west <= cfg_valid;
      cfg_valid_east <= cfg_valid_west;
      cfg_valid_pad <= cfg_valid_west;
      start_west <= start;
      start_east <= start_west;
      start_pad <= start_west;
    end
  end

  always_ff @(posedge clk) begin
    control_west <= control_in;
    control_east <= control_west;
    control_pad <= control_west;
    cand_head_west <= cand_head;
    cand_head_east <= cand_head_west;
    cand_head_pad <= cand_head_west;
    cfg_head_west <= cfg_head;
    cfg_head_east <= cfg_head_west;
    cfg_head_pad <= cfg_head_west;
  end

  kva_gated_reg #(.WIDTH(256)) u_cand_west (
    .clk(clk),
    .scan_en(scan_en),
    .enable(cand_valid),
    .d(cand_data),
    .q(cand_data_west)
  );

  kva_gated_reg #(.WIDTH(256)) u_cand_east (
    .clk(clk),
    .scan_en(scan_en),
    .enable(cand_valid_west),
    .d(cand_data_west),
    .q(cand_data_east)
  );

  // Pad the near columns by one register so every tile starts in the same cycle
  kva_gated_reg #(.WIDTH(256)) u_cand_pad (
    .clk(clk),
    .scan_en(scan_en),
    .enable(cand_valid_west),
    .d(cand_data_west),
    .q(cand_data_pad)
  );

  // Column taps, one register set shared by the column's two tiles
  for (genvar column = 0; column < COLUMNS; column++) begin : g_control_tap
    logic [CONTROL_BITS-1:0] source_control;
    logic         source_cand_valid;
    logic [2:0]   source_cand_head;
    logic         source_cfg_valid;
    logic [2:0]   source_cfg_head;
    logic         source_start;
    logic [255:0] source_cand_data;
    logic [CONTROL_BITS-1:0] tap_control;
    logic [1:0]   tap_cand_valid;
    logic [1:0]   tap_cfg_valid;
    logic         tap_start;
    logic [255:0] tap_cand_data;

    if (column < 2) begin : g_west
      assign source_control = control_pad;
      assign source_cand_valid = cand_valid_pad;
      assign source_cand_head = cand_head_pad;
      assign source_cfg_valid = cfg_valid_pad;
      assign source_cfg_head = cfg_head_pad;
      assign source_start = start_pad;
      assign source_cand_data = cand_data_pad;
    end else begin : g_east
      assign source_control = control_east;
      assign source_cand_valid = cand_valid_east;
      assign source_cand_head = cand_head_east;
      assign source_cfg_valid = cfg_valid_east;
      assign source_cfg_head = cfg_head_east;
      assign source_start = start_east;
      assign source_cand_data = cand_data_east;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_cand_valid <= '0;
        tap_cfg_valid <= '0;
        tap_start <= 1'b0;
      end else begin
        for (int row = 0; row < 2; row++) begin
          tap_cand_valid[row] <= source_cand_valid && (source_cand_head == 3'(column + COLUMNS * row));
          tap_cfg_valid[row] <= source_cfg_valid && (source_cfg_head == 3'(column + COLUMNS * row));
        end
        tap_start <= source_start;
      end
    end

    always_ff @(posedge clk) begin
      tap_control <= source_control;
    end

    kva_gated_reg #(.WIDTH(256)) u_cand_tap (
      .clk(clk),
      .scan_en(scan_en),
      .enable(source_cand_valid && (source_cand_head[1:0] == 2'(column))),
      .d(source_cand_data),
      .q(tap_cand_data)
    );

    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int HEAD = column + COLUMNS * row;

      assign tile_cand_valid[HEAD] = tap_cand_valid[row];
      assign {tile_cand_buf[HEAD], tile_cand_lane[HEAD], tile_cand_half[HEAD], tile_mb_buf[HEAD],
              tile_mb_bank[HEAD], tile_mb_len[HEAD], tile_mb_recip[HEAD], tile_mb_lanes[HEAD],
              tile_cfg_addr[HEAD], tile_cfg_data[HEAD]} = tap_control;
      assign tile_cand_data[HEAD] = tap_cand_data;
      assign tile_mb_start[HEAD] = tap_start;
      assign tile_cfg_valid[HEAD] = tap_cfg_valid[row];
    end
  end

endmodule
