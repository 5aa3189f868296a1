// Tile microbatch control
module kva_tile_ctrl
  import kva_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             mb_start,
  input  logic             mb_buf,
  input  logic             mb_bank,
  input  logic [9:0]       mb_len,
  input  logic [15:0]      mb_recip,
  input  logic [2:0]       mb_lanes,

  output logic             key_read,
  output logic             key_read_last,
  output logic             key_read_bank,
  output logic             value_read,
  output logic             value_read_last,
  output logic             value_read_bank,
  output logic [9:0]       distance,
  output logic [1:0]       bank_busy,
  output logic [1:0]       buffer_busy,

  output logic             token_valid,
  output logic             token_first,
  output logic             token_own,
  output logic             token_buffer,
  output logic [15:0]      token_recip,
  output logic [LANES-1:0] token_active,
  output logic             value_own,
  output logic             value_buffer,

  input  logic [LANES-1:0] lane_result_valid,
  input  logic [255:0]     lane_result_data [LANES],

  output logic             res_valid,
  output logic [1:0]       res_lane,
  output logic [255:0]     res_data
);

  // Result padding: port register 1, key read 2, lane, result register 1
  localparam int RESULT_PAD = RESULT_DELAY - 4 - LANE_VALUE_DELAY - LANE_OUTPUT_DELAY;

  // Stop elaboration when the lane no longer fits the result slot, or when a
  // lane's result would be taken after the lane may have replaced it (starts
  // give results at least 4 * LANES cycles apart). The module is deliberately
  // undefined, so the missing module is the error.
  if (RESULT_PAD < 0 || RESULT_PAD + LANES > 4 * LANES || LANE_VALUE_DELAY < 1) begin : g_budget_check
    kva_tile_result_budget_exceeded u_budget_exceeded ();
  end

  typedef struct packed {
    logic             valid;
    logic             first;
    logic             own;
    logic             buffer;
    logic [15:0]      recip;
    logic [LANES-1:0] active;
  } token_tag_t;

  typedef struct packed {
    logic read;
    logic last;
    logic bank;
    logic own;
    logic buffer;
  } value_tag_t;

  logic             start;
  logic             start_buffer;
  logic             start_bank;
  logic [9:0]       start_length;
  logic [15:0]      start_recip;
  logic [2:0]       start_lanes;
  logic             port_clk;

  logic             slot_busy;
  logic [9:0]       slot_remaining;
  logic             slot_valid;
  logic             slot_own;
  logic             slot_read;

  token_tag_t       slot_tag;
  token_tag_t       tag_stage1;
  token_tag_t       tag_stage2;
  value_tag_t       value_line [LANE_VALUE_DELAY];
  logic [1:0]       value_stage1;
  logic [1:0]       value_stage2;

  logic [LANES-1:0] result_take;
  logic [255:0]     result_row;
  logic [1:0]       result_lane;
  logic             result_clk;

  // Register the microbatch port; the parameters hold until the next start
  kva_clock_gate u_port_gate (
    .clk(clk),
    .enable(mb_start),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= mb_start;
    end
  end

  always_ff @(posedge port_clk) begin
    start_buffer <= mb_buf;
    start_bank <= mb_bank;
    start_length <= mb_len;
    start_recip <= mb_recip;
    start_lanes <= mb_lanes;
  end

  // Count token slots down from distance n to the own token at distance 0
  assign slot_valid = start | slot_busy;
  assign distance = start ? start_length : slot_remaining;
  assign slot_own = slot_busy && (slot_remaining == 10'd0);
  assign slot_read = slot_valid && !slot_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
    end else begin
      slot_busy <= slot_read;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_read) begin
      slot_remaining <= distance - 10'd1;
    end
  end

  // Issue the key read of each history token
  assign key_read = slot_read;
  assign key_read_last = slot_read && (distance == 10'd1);
  assign key_read_bank = start_bank;

  // Carry the microbatch tag with the token through the key read
  assign slot_tag.valid = slot_valid;
  assign slot_tag.first = start;
  assign slot_tag.own = slot_own;
  assign slot_tag.buffer = start_buffer;
  assign slot_tag.recip = start_recip;
  assign slot_tag.active = start_lanes[LANES-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_stage1 <= '0;
      tag_stage2 <= '0;
    end else begin
      tag_stage1 <= slot_tag;
      tag_stage2 <= tag_stage1;
    end
  end

  assign token_valid = tag_stage2.valid;
  assign token_first = tag_stage2.first;
  assign token_own = tag_stage2.own;
  assign token_buffer = tag_stage2.buffer;
  assign token_recip = tag_stage2.recip;
  assign token_active = tag_stage2.active;

  // Delay each slot by the lane's value offset to issue its value read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LANE_VALUE_DELAY; stage++) begin
        value_line[stage] <= '0;
      end
    end else begin
      value_line[0] <= '{read: slot_read, last: key_read_last, bank: start_bank, own: slot_own, buffer: start_buffer};
      for (int stage = 1; stage < LANE_VALUE_DELAY; stage++) begin
        value_line[stage] <= value_line[stage-1];
      end
    end
  end

  assign value_read = value_line[LANE_VALUE_DELAY-1].read;
  assign value_read_last = value_line[LANE_VALUE_DELAY-1].last;
  assign value_read_bank = value_line[LANE_VALUE_DELAY-1].bank;

  // Follow the value read with the own-token select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_stage1 <= '0;
      value_stage2 <= '0;
    end else begin
      value_stage1 <= {value_line[LANE_VALUE_DELAY-1].own, value_line[LANE_VALUE_DELAY-1].buffer};
      value_stage2 <= value_stage1;
    end
  end

  assign value_own = value_stage2[1];
  assign value_buffer = value_stage2[0];

  // Mark banks and buffers that tokens in flight still read
  always_comb begin
    bank_busy = '0;
    buffer_busy = '0;
    if (slot_read) begin
      bank_busy[start_bank] = 1'b1;
    end
    if (slot_valid) begin
      buffer_busy[start_buffer] = 1'b1;
    end
    for (int stage = 0; stage < LANE_VALUE_DELAY; stage++) begin
      if (value_line[stage].read) begin
        bank_busy[value_line[stage].bank] = 1'b1;
      end
      if (value_line[stage].read || value_line[stage].own) begin
        buffer_busy[value_line[stage].buffer] = 1'b1;
      end
    end
    if (tag_stage1.valid) begin
      buffer_busy[tag_stage1.buffer] = 1'b1;
    end
    if (tag_stage2.valid) begin
      buffer_busy[tag_stage2.buffer] = 1'b1;
    end
    if (value_stage1[1]) begin
      buffer_busy[value_stage1[0]] = 1'b1;
    end
  end

  // Delay lane j's result by the padding plus j cycles
  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    localparam int DEPTH = RESULT_PAD + lane;

    logic [DEPTH:0] pending;

    assign pending[0] = lane_result_valid[lane];

    for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending[stage] <= 1'b0;
        end else begin
          pending[stage] <= pending[stage-1];
        end
      end
    end

    assign result_take[lane] = pending[DEPTH];
  end

  // Pick the lane whose slot has come
  always_comb begin
    result_row = '0;
    result_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_take[lane]) begin
        result_row = result_row | lane_result_data[lane];
        result_lane = result_lane | 2'(lane);
      end
    end
  end

  // Register the result port
  kva_clock_gate u_result_gate (
    .clk(clk),
    .enable(|result_take),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_lane <= '0;
    end else begin
      res_valid <= |result_take;
      res_lane <= result_lane;
    end
  end

  always_ff @(posedge result_clk) begin
    res_data <= result_row;
  end

  // Count cycles since the reset for the checks that look back
  // A reset shorter than a check's depth clears the pipelines that $past would
  // still see in flight, so each such check waits out its depth after a reset.
  // Only the checks read this count, so synthesis removes it. The result
  // budget above keeps RESULT_DELAY over the lane's depth.
  localparam int CHECK_DEPTH = RESULT_DELAY + LANES;
  logic [$clog2(CHECK_DEPTH+1)-1:0] check_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_age <= '0;
    end else if (check_age != CHECK_DEPTH) begin
      check_age <= check_age + 1'b1;
    end
  end

  // Starts keep the top's rules
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !start || (!slot_busy));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !start || ((start_length >= 10'd1) && (start_length <= 10'(MAX_LENGTH))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !start || (((start_lanes >> LANES) == 3'd0)));

  // At most one lane leaves per cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (result_take & (result_take - 1'b1)) == '0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    // The lane answers exactly its pipeline depth after its own token
    assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || check_age < (LANE_VALUE_DELAY + LANE_OUTPUT_DELAY))
      lane_result_valid[lane] == $past(token_own && token_active[lane], LANE_VALUE_DELAY + LANE_OUTPUT_DELAY));

    // Lane j leaves in slot start + n + RESULT_DELAY + j, which is
    // RESULT_DELAY - 1 + j cycles after its own token slot
    assert property (@(posedge clk)
      disable iff (rst_n !== 1'b1 || check_age < (RESULT_DELAY - 1 + lane))
      (res_valid && (res_lane == 2'(lane))) == $past(slot_own && start_lanes[lane], RESULT_DELAY - 1 + lane));
  end

endmodule
