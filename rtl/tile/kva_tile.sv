// Head tile
module kva_tile
  import kva_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fetch_valid,
  input  logic         fetch_half,
  input  logic         fetch_bank,
  input  logic [7:0]   fetch_addr,
  input  logic [255:0] fetch_data,

  input  logic         cand_valid,
  input  logic         cand_buf,
  input  logic [1:0]   cand_lane,
  input  logic         cand_half,
  input  logic [255:0] cand_data,

  input  logic         mb_start,
  input  logic         mb_buf,
  input  logic         mb_bank,
  input  logic [9:0]   mb_len,
  input  logic [15:0]  mb_recip,
  input  logic [2:0]   mb_lanes,

  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_data,

  output logic         res_valid,
  output logic [1:0]   res_lane,
  output logic [255:0] res_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic             fill_valid;
  logic             fill_half;
  logic             fill_bank;
  logic [7:0]       fill_address;
  logic [255:0]     fill_data;

  logic             key_read;
  logic             key_read_last;
  logic             key_read_bank;
  logic             value_read;
  logic             value_read_last;
  logic             value_read_bank;
  logic [9:0]       distance;
  logic [1:0]       bank_busy;
  logic [1:0]       buffer_busy;
  logic [127:0]     history_key;
  logic [127:0]     history_value;
  logic [15:0]      key_bias;

  logic             token_valid;
  logic             token_first;
  logic             token_own;
  logic             token_buffer;
  logic [15:0]      token_recip;
  logic [LANES-1:0] token_active;
  logic             value_own;
  logic             value_buffer;

  logic [255:0]     lane_query [LANES];
  logic [127:0]     lane_key_row [LANES];
  logic [127:0]     lane_value_row [LANES];
  logic [LANES-1:0] lane_result_valid;
  logic [255:0]     lane_result_data [LANES];

  // Chains are stitched in the layout
  assign scan_out = '0;

  kva_tile_fill u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_half(fetch_half),
    .fetch_bank(fetch_bank),
    .fetch_addr(fetch_addr),
    .fetch_data(fetch_data),
    .fill_valid(fill_valid),
    .fill_half(fill_half),
    .fill_bank(fill_bank),
    .fill_address(fill_address),
    .fill_data(fill_data)
  );

  kva_tile_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mb_start(mb_start),
    .mb_buf(mb_buf),
    .mb_bank(mb_bank),
    .mb_len(mb_len),
    .mb_recip(mb_recip),
    .mb_lanes(mb_lanes),
    .key_read(key_read),
    .key_read_last(key_read_last),
    .key_read_bank(key_read_bank),
    .value_read(value_read),
    .value_read_last(value_read_last),
    .value_read_bank(value_read_bank),
    .distance(distance),
    .bank_busy(bank_busy),
    .buffer_busy(buffer_busy),
    .token_valid(token_valid),
    .token_first(token_first),
    .token_own(token_own),
    .token_buffer(token_buffer),
    .token_recip(token_recip),
    .token_active(token_active),
    .value_own(value_own),
    .value_buffer(value_buffer),
    .lane_result_valid(lane_result_valid),
    .lane_result_data(lane_result_data),
    .res_valid(res_valid),
    .res_lane(res_lane),
    .res_data(res_data)
  );

  kva_kv_store u_kv_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_half(fill_half),
    .fill_bank(fill_bank),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .key_read(key_read),
    .key_read_last(key_read_last),
    .key_read_bank(key_read_bank),
    .value_read(value_read),
    .value_read_last(value_read_last),
    .value_read_bank(value_read_bank),
    .bank_busy(bank_busy),
    .key_row(history_key),
    .value_row(history_value)
  );

  kva_bias u_bias (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .distance(distance),
    .key_bias(key_bias)
  );

  kva_cand_stage u_cand_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cand_valid(cand_valid),
    .cand_buf(cand_buf),
    .cand_lane(cand_lane),
    .cand_half(cand_half),
    .cand_data(cand_data),
    .key_buffer(token_buffer),
    .key_own(token_own),
    .value_buffer(value_buffer),
    .value_own(value_own),
    .history_key(history_key),
    .history_value(history_value),
    .buffer_busy(buffer_busy),
    .lane_query(lane_query),
    .lane_key_row(lane_key_row),
    .lane_value_row(lane_value_row)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kva_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .key_valid(token_valid),
      .key_row(lane_key_row[lane]),
      .key_bias(key_bias),
      .query(lane_query[lane]),
      .key_recip(token_recip),
      .key_first(token_first),
      .key_last(token_own),
      .key_active(token_active[lane]),
      .value_row(lane_value_row[lane]),
      .result_valid(lane_result_valid[lane]),
      .result_data(lane_result_data[lane])
    );
  end

endmodule
