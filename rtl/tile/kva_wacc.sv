// Lane weighted value accumulation
module kva_wacc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [4:0]  shift_base,
  input  logic signed [21:0] weight,
  input  logic [127:0]       value_row,
  output logic               done,
  output logic [639:0]       accumulator
);

  localparam int ELEMENTS = kva_pkg::ELEMENTS;
  localparam int STAGES = 4;

  // Stage valids and clocks
  logic [STAGES-1:1] valid;
  logic [STAGES:1]   stage_clk;
  // Packed, since each stage's flag is written on its own stage clock
  logic [STAGES-1:1] first;
  logic [STAGES-1:1] last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      done <= 1'b0;
    end else begin
      valid <= {valid[STAGES-2:1], in_valid};
      done <= valid[STAGES-1] && last[STAGES-1];
    end
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    logic stage_enable;
    if (s == 1) begin : g_first
      assign stage_enable = in_valid;
    end else begin : g_next
      assign stage_enable = valid[s-1];
    end
    kva_clock_gate u_clock_gate (
      .clk(clk),
      .enable(stage_enable),
      .scan_en(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // Form the signed multiples W and 3W once per token and decode the
  // values. The value's shift er + max(ev, 1) - 128 is kept offset by
  // nine, so its common part is er - 118 (0 to 9).
  logic signed [21:0] weight_plus;
  logic signed [21:0] weight_minus;
  logic signed [23:0] triple_plus;
  logic signed [23:0] triple_minus;
  logic [4:0]         shift_common;

  assign shift_common = 5'(shift_base + 5'sd10);

  always_ff @(posedge stage_clk[1]) begin
    weight_plus <= weight;
    weight_minus <= -weight;
    triple_plus <= 24'(weight) + (24'(weight) <<< 1);
    triple_minus <= -24'(weight) - (24'(weight) <<< 1);
    first[1] <= in_first;
    last[1] <= in_last;
  end

  for (genvar s = 2; s < STAGES; s++) begin : g_flag
    always_ff @(posedge stage_clk[s]) begin
      first[s] <= first[s-1];
      last[s] <= last[s-1];
    end
  end

  // Pick the signed multiple 0, W, 2W or 3W of one base-4 digit
  function automatic logic signed [23:0] multiple(input logic [1:0] digit, input logic negative, input logic signed [21:0] plus, input logic signed [21:0] minus, input logic signed [23:0] triple_p, input logic signed [23:0] triple_m);
    case (digit)
      2'd1: multiple = negative ? 24'(minus) : 24'(plus);
      2'd2: multiple = negative ? (24'(minus) <<< 1) : (24'(plus) <<< 1);
      2'd3: multiple = negative ? triple_m : triple_p;
      default: multiple = '0;
    endcase
  endfunction

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    logic [7:0]         v;
    logic               value_zero;
    logic [1:0]         digit_high;
    logic [1:0]         digit_low;
    logic               negative;
    logic [4:0]         shift_value;
    logic signed [23:0] part_high;
    logic signed [23:0] part_low;
    logic signed [25:0] product;
    logic [4:0]         shift;
    logic signed [48:0] widened;
    logic [39:0]        increment;
    logic [39:0]        total;
    logic               overflow;
    logic [39:0]        sum;

    // Split the value mantissa into two base-4 digits
    assign v = value_row[8*i+7:8*i];
    assign value_zero = (v[6:0] == 7'h00) || (v[6:0] == 7'h7F);

    always_ff @(posedge stage_clk[1]) begin
      digit_high <= value_zero ? 2'd0 : {v[6:3] != 4'd0, v[2]};
      digit_low <= value_zero ? 2'd0 : v[1:0];
      negative <= v[7];
      shift_value <= shift_common + ((v[6:3] == 4'd0) ? 5'd0 : 5'(v[6:3] - 4'd1));
    end

    // Multiply the weight by the signed mantissa from the shared multiples
    assign part_high = multiple(digit_high, negative, weight_plus, weight_minus, triple_plus, triple_minus);
    assign part_low = multiple(digit_low, negative, weight_plus, weight_minus, triple_plus, triple_minus);

    always_ff @(posedge stage_clk[2]) begin
      product <= (26'(part_high) <<< 2) + 26'(part_low);
      shift <= shift_value;
    end

    // Shift, keeping nine bits below the point; the arithmetic shift rounds
    // toward minus infinity
    assign widened = 49'(product) <<< shift;

    always_ff @(posedge stage_clk[3]) begin
      increment <= widened[48:9];
    end

    // Accumulate with saturation, restarting on a microbatch's first token.
    // The restart select sits after the adder so that its fanout is off the
    // carry path.
    assign total = sum + increment;
    assign overflow = (sum[39] == increment[39]) && (total[39] != sum[39]);

    always_ff @(posedge stage_clk[4]) begin
      if (first[3]) begin
        sum <= increment;
      end else if (overflow) begin
        sum <= sum[39] ? 40'h80_0000_0000 : 40'h7F_FFFF_FFFF;
      end else begin
        sum <= total;
      end
    end

    assign accumulator[40*i+39:40*i] = sum;
  end

endmodule
