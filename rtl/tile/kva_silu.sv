// Lane hard swish and 1/n scaling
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
  output logic signed [22:0]   weight
);

  localparam int STAGES = 4;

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
  logic [6:0]           fraction_stage [STAGES];

  assign tag[0] = in_tag;
  assign fraction_stage[0] = fraction;

  for (genvar s = 1; s <= STAGES; s++) begin : g_tag
    always_ff @(posedge stage_clk[s]) begin
      tag[s] <= tag[s-1];
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_fraction
    always_ff @(posedge stage_clk[s]) begin
      fraction_stage[s] <= fraction_stage[s-1];
    end
  end

  assign out_tag = tag[STAGES];
  assign out_valid = valid[STAGES];

  // Split the score range. Above 767 the clamp gives c = 1536 and, because
  // 1536 * 10923 = 2^24 + 512, h equals z exactly; below -767 c and h are 0.
  // Only -768 < z < 768 needs the product, and z * (z + 768) is formed as
  // z * z + 768 * z so that no adder precedes the multiplier.
  logic signed [10:0] middle;
  logic signed [21:0] product;
  logic               high [2];
  logic               low [2];
  logic [12:0]        positive [2];

  assign middle = score[10:0];

  always_ff @(posedge stage_clk[1]) begin
    product <= middle * middle + 22'(middle) * 22'sd768;
    high[0] <= score >= 14'sd768;
    low[0] <= score <= -14'sd768;
    positive[0] <= score[12:0];
  end

  always_ff @(posedge stage_clk[2]) begin
    high[1] <= high[0];
    low[1] <= low[0];
    positive[1] <= positive[0];
  end

  // Multiply by 10923 into carry-save form
  function automatic logic [69:0] compress(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    logic [34:0] sum_bits;
    logic [34:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {sum_bits, carry_bits};
  endfunction

  localparam int CONSTANT_BITS [8] = '{0, 1, 3, 5, 7, 9, 11, 13};

  logic [34:0] rows [8];
  logic [34:0] level1 [6];
  logic [34:0] level2 [4];
  logic [34:0] level3 [3];
  logic [34:0] level4 [2];
  logic [34:0] scaled_sum;
  logic [34:0] scaled_carry;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      rows[r] = 35'(signed'(product)) << CONSTANT_BITS[r];
    end
    {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
    level1[4] = rows[6];
    level1[5] = rows[7];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge stage_clk[2]) begin
    scaled_sum <= level4[0];
    scaled_carry <= level4[1];
  end

  // Resolve h = (z * c * 10923) >>> 24
  logic [34:0]        scaled;
  logic signed [13:0] swish;

  assign scaled = scaled_sum + scaled_carry;

  always_ff @(posedge stage_clk[3]) begin
    if (high[1]) begin
      swish <= {1'b0, positive[1]};
    end else if (low[1]) begin
      swish <= '0;
    end else begin
      swish <= 14'(signed'(scaled[34:24]));
    end
  end

  // Scale by 1/n
  always_ff @(posedge stage_clk[4]) begin
    weight <= swish * signed'({2'b01, fraction_stage[3]});
  end

endmodule
