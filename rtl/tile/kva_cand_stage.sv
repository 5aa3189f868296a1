// Candidate staging buffers
module kva_cand_stage
  import kva_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cand_valid,
  input  logic         cand_buf,
  input  logic [1:0]   cand_lane,
  input  logic         cand_half,
  input  logic [255:0] cand_data,

  input  logic         key_buffer,
  input  logic         key_own,
  input  logic         value_buffer,
  input  logic         value_own,
  input  logic [127:0] history_key,
  input  logic [127:0] history_value,
  input  logic [1:0]   buffer_busy,

  output logic [255:0] lane_query [LANES],
  output logic [127:0] lane_key_row [LANES],
  output logic [127:0] lane_value_row [LANES]
);

  logic         stage_valid;
  logic         stage_buffer;
  logic [1:0]   stage_lane;
  logic         stage_half;
  logic [255:0] stage_data;
  logic         port_clk;

  // Register the candidate port
  kva_clock_gate u_port_gate (
    .clk(clk),
    .enable(cand_valid),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= cand_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    stage_buffer <= cand_buf;
    stage_lane <= cand_lane;
    stage_half <= cand_half;
    stage_data <= cand_data;
  end

  // Half 0 holds the query, half 1 the own value (255:128) and own key (127:0)
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0][255:0] query;
    logic [1:0][255:0] own_row;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      logic         lane_write;
      logic         query_clk;
      logic         own_clk;
      logic [255:0] query_register;
      logic [255:0] own_register;

      assign lane_write = stage_valid && (stage_buffer == 1'(buffer)) && (stage_lane == 2'(lane));

      // Clock each staging register only on its own write
      kva_clock_gate u_query_gate (
        .clk(clk),
        .enable(lane_write && !stage_half),
        .scan_en(scan_en),
        .gated_clk(query_clk)
      );

      kva_clock_gate u_own_gate (
        .clk(clk),
        .enable(lane_write && stage_half),
        .scan_en(scan_en),
        .gated_clk(own_clk)
      );

      always_ff @(posedge query_clk) begin
        query_register <= stage_data;
      end

      always_ff @(posedge own_clk) begin
        own_register <= stage_data;
      end

      assign query[buffer] = query_register;
      assign own_row[buffer] = own_register;
    end

    // Feed the lane its own token in place of the history row
    assign lane_query[lane] = query[key_buffer];
    assign lane_key_row[lane] = key_own ? own_row[key_buffer][127:0] : history_key;
    assign lane_value_row[lane] = value_own ? own_row[value_buffer][255:128] : history_value;
  end

  // Only lanes that exist are written
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !stage_valid || (stage_lane < 2'(LANES)));

  // Never overwrite a buffer that a microbatch in flight still reads
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(stage_valid && buffer_busy[stage_buffer]));

endmodule
