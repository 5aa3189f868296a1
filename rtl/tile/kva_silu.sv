// Lane SiLU weight and 1/n scaling
module kva_silu #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [13:0]   score,
  input  logic [6:0]           fraction,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [21:0]   weight
);

  localparam int STAGES = 5;

  // Reduce three rows to a sum and a carry row
  function automatic logic [43:0] compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [21:0] sum_bits;
    logic [21:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {sum_bits, carry_bits};
  endfunction

  // Reduce eight rows to two
  function automatic logic [43:0] reduce(input logic [21:0] rows [8]);
    logic [21:0] level1 [6];
    logic [21:0] level2 [4];
    logic [21:0] level3 [3];
    {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
    level1[4] = rows[6];
    level1[5] = rows[7];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    reduce = compress(level3[0], level3[1], level3[2]);
  endfunction

  // Stage valids and clocks
  logic [STAGES:1] valid;
  logic [STAGES:1] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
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

  // Tag and fraction delay lines
  logic [TAG_WIDTH-1:0] tag [STAGES+1];
  logic [6:0]           fraction_stage [4];

  assign tag[0] = in_tag;
  assign fraction_stage[0] = fraction;

  for (genvar s = 1; s <= STAGES; s++) begin : g_tag
    always_ff @(posedge stage_clk[s]) begin
      tag[s] <= tag[s-1];
    end
  end

  for (genvar s = 1; s < 4; s++) begin : g_fraction
    always_ff @(posedge stage_clk[s]) begin
      fraction_stage[s] <= fraction_stage[s-1];
    end
  end

  assign out_tag = tag[STAGES];
  assign out_valid = valid[STAGES];

  // Form the gate g. From 820 up g is 256 and h equals z, and from -819
  // down g is 0. In between 5z fits 13 bits, so (5z >>> 5) + 128 is its
  // bits 12:5 with the top bit inverted.
  logic [12:0] five;
  logic [7:0]  gate;
  logic        high;
  logic signed [13:0] score_held;

  assign five = score[12:0] + {score[10:0], 2'b00};

  always_ff @(posedge stage_clk[1]) begin
    if (score <= -14'sd819) begin
      gate <= 8'd0;
    end else begin
      gate <= {~five[12], five[11:5]};
    end
    high <= score >= 14'sd820;
    score_held <= score;
  end

  // Multiply the middle range z (11 bits) by g into carry-save form
  logic [21:0] gate_rows [8];
  logic [21:0] gate_sum;
  logic [21:0] gate_carry;
  logic        high_held;
  logic signed [13:0] score_final;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      gate_rows[r] = gate[r] ? (22'(signed'(score_held[10:0])) << r) : 22'd0;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    {gate_sum, gate_carry} <= reduce(gate_rows);
    high_held <= high;
    score_final <= score_held;
  end

  // Resolve h = (z * g) >>> 8
  logic [21:0] gated;
  logic signed [13:0] swish;

  assign gated = gate_sum + gate_carry;

  always_ff @(posedge stage_clk[3]) begin
    if (high_held) begin
      swish <= score_final;
    end else begin
      swish <= 14'(signed'(gated[18:8]));
    end
  end

  // Multiply h by {1, rf} into carry-save form
  logic [21:0] scale_rows [8];
  logic [21:0] scale_sum;
  logic [21:0] scale_carry;

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      scale_rows[r] = fraction_stage[3][r] ? (22'(swish) << r) : 22'd0;
    end
    scale_rows[7] = 22'(swish) << 7;
  end

  always_ff @(posedge stage_clk[4]) begin
    {scale_sum, scale_carry} <= reduce(scale_rows);
  end

  // Resolve W
  always_ff @(posedge stage_clk[5]) begin
    weight <= signed'(scale_sum + scale_carry);
  end

endmodule
