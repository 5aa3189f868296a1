// Lane dot product
module kva_dot #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [255:0]         query,
  input  logic [127:0]         key_row,
  input  logic [15:0]          key_bias,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [13:0]   score
);

  localparam int TERMS = 17;
  localparam int STAGES = 7;

  // The product mantissa carries ten fraction bits against the bias term's seven plus three
  localparam int PRODUCT_EXPONENT_OFFSET = 10;

  // Keep the larger of two exponents
  function automatic logic [8:0] larger(input logic [8:0] a, input logic [8:0] b);
    larger = (a > b) ? a : b;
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

  // Tag delay line
  logic [TAG_WIDTH-1:0] tag [STAGES+1];

  assign tag[0] = in_tag;

  for (genvar s = 1; s <= STAGES; s++) begin : g_tag
    always_ff @(posedge stage_clk[s]) begin
      tag[s] <= tag[s-1];
    end
  end

  assign out_tag = tag[STAGES];
  assign out_valid = valid[STAGES];

  // Decode terms
  logic [11:0] term_mantissa [TERMS];
  logic [8:0]  term_exponent [TERMS];
  logic        term_sign [TERMS];

  for (genvar i = 0; i < 16; i++) begin : g_product
    logic [15:0] q;
    logic [7:0]  k;
    logic        query_zero;
    logic        key_zero;
    logic [7:0]  query_mantissa;
    logic [3:0]  key_mantissa;

    // Zero the operands rather than the product to keep the mask off the multiplier's output
    assign q = query[16*i+15:16*i];
    assign k = key_row[8*i+7:8*i];
    assign query_zero = (q[14:7] == 8'd0) || (q[14:7] == 8'd255);
    assign key_zero = (k[6:0] == 7'h7F) || (k[6:0] == 7'h00);
    assign query_mantissa = query_zero ? 8'd0 : {1'b1, q[6:0]};
    assign key_mantissa = key_zero ? 4'd0 : {k[6:3] != 4'd0, k[2:0]};

    assign term_mantissa[i] = query_mantissa * key_mantissa;
    assign term_exponent[i] = (query_zero || key_zero) ? 9'd0 : 9'(q[14:7]) + 9'((k[6:3] == 4'd0) ? 4'd1 : k[6:3]) + 9'(PRODUCT_EXPONENT_OFFSET);
    assign term_sign[i] = !(query_zero || key_zero) && (q[15] ^ k[7]);
  end

  // Decode bias term
  logic bias_zero;

  assign bias_zero = (key_bias[14:7] == 8'd0) || (key_bias[14:7] == 8'd255);
  assign term_mantissa[16] = bias_zero ? 12'd0 : {1'b0, 1'b1, key_bias[6:0], 3'b000};
  assign term_exponent[16] = bias_zero ? 9'd0 : 9'(key_bias[14:7]) + 9'd17;
  assign term_sign[16] = !bias_zero && key_bias[15];

  // Carry terms to the alignment stage
  logic [11:0] mantissa [3][TERMS];
  logic [8:0]  exponent [3][TERMS];
  logic        sign [3][TERMS];

  always_ff @(posedge stage_clk[1]) begin
    mantissa[0] <= term_mantissa;
    exponent[0] <= term_exponent;
    sign[0] <= term_sign;
  end

  for (genvar s = 2; s <= 3; s++) begin : g_carry
    always_ff @(posedge stage_clk[s]) begin
      mantissa[s-1] <= mantissa[s-2];
      exponent[s-1] <= exponent[s-2];
      sign[s-1] <= sign[s-2];
    end
  end

  // Find the largest exponent, two tree levels a stage
  logic [8:0] level1 [9];
  logic [8:0] level2 [5];
  logic [8:0] level3 [3];
  logic [8:0] level4 [2];
  logic [8:0] exponent_max;

  always_ff @(posedge stage_clk[1]) begin
    for (int j = 0; j < 8; j++) begin
      level1[j] <= larger(term_exponent[2*j], term_exponent[2*j+1]);
    end
    level1[8] <= term_exponent[16];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      level2[j] = larger(level1[2*j], level1[2*j+1]);
    end
    level2[4] = level1[8];
  end

  always_ff @(posedge stage_clk[2]) begin
    level3[0] <= larger(level2[0], level2[1]);
    level3[1] <= larger(level2[2], level2[3]);
    level3[2] <= level2[4];
  end

  assign level4[0] = larger(level3[0], level3[1]);
  assign level4[1] = level3[2];

  always_ff @(posedge stage_clk[3]) begin
    exponent_max <= larger(level4[0], level4[1]);
  end

  // Align to the largest exponent and take the one's complement of negative terms
  logic [15:0] aligned [TERMS];
  logic        negative [TERMS];
  logic [5:0]  score_shift;

  always_ff @(posedge stage_clk[4]) begin
    for (int i = 0; i < TERMS; i++) begin
      logic [8:0]  distance;
      logic [15:0] shifted;
      distance = exponent_max - exponent[2][i];
      shifted = {mantissa[2][i], 4'b0000} >> distance[3:0];
      if (distance >= 9'd16) begin
        shifted = 16'd0;
      end
      aligned[i] <= shifted ^ {16{sign[2][i]}};
      negative[i] <= sign[2][i];
    end
  end

  // Select the score shift: S * 2^(Emax - 150), taken as (S << shift) >>> 20
  always_ff @(posedge stage_clk[4]) begin
    if (exponent_max <= 9'd130) begin
      score_shift <= 6'd0;
    end else if (exponent_max >= 9'd164) begin
      score_shift <= 6'd34;
    end else begin
      score_shift <= 6'(exponent_max - 9'd130);
    end
  end

  // Sum the terms in four groups
  localparam int GROUPS = 4;
  localparam int GROUP_FIRST [GROUPS+1] = '{0, 5, 9, 13, 17};

  logic signed [20:0] partial [GROUPS];
  logic [5:0]         score_shift_sum;

  always_ff @(posedge stage_clk[5]) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [20:0] total;
      total = '0;
      for (int i = GROUP_FIRST[g]; i < GROUP_FIRST[g+1]; i++) begin
        total = total + 21'(signed'({negative[i], aligned[i]})) + 21'(negative[i]);
      end
      partial[g] <= total;
    end
    score_shift_sum <= score_shift;
  end

  // Add the groups
  logic signed [20:0] sum;
  logic [5:0]         score_shift_final;

  always_ff @(posedge stage_clk[6]) begin
    sum <= partial[0] + partial[1] + partial[2] + partial[3];
    score_shift_final <= score_shift_sum;
  end

  // Scale and saturate the score
  logic signed [54:0] scaled;
  logic signed [34:0] score_wide;

  assign scaled = 55'(sum) <<< score_shift_final;
  assign score_wide = scaled[54:20];

  always_ff @(posedge stage_clk[7]) begin
    if (score_wide > 35'sd8191) begin
      score <= 14'sd8191;
    end else if (score_wide < -35'sd8192) begin
      score <= -14'sd8192;
    end else begin
      score <= score_wide[13:0];
    end
  end

endmodule
