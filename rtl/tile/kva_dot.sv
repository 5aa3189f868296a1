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
  localparam int STAGES = 6;
  localparam int GROUPS = 5;

  // The product mantissa carries ten fraction bits against the bias term's seven plus three
  localparam int PRODUCT_EXPONENT_OFFSET = 10;

  // Keep the largest of five exponents; the first of equal ones wins
  function automatic logic [8:0] largest(input logic [8:0] x [5]);
    logic win;
    largest = '0;
    for (int a = 0; a < 5; a++) begin
      win = 1'b1;
      for (int b = 0; b < 5; b++) begin
        if (b < a) begin
          win = win && (x[a] > x[b]);
        end else if (b > a) begin
          win = win && (x[a] >= x[b]);
        end
      end
      largest = largest | ({9{win}} & x[a]);
    end
  endfunction

  // Reduce three rows to a sum and a carry row
  function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [20:0] sum_bits;
    logic [20:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {sum_bits, carry_bits};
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

  // Decode terms; each product starts as two base-4 digit multiples of
  // the query mantissa, which the next stage adds beside the exponent tree
  logic [6:0]  term_query [TERMS];
  logic [3:0]  term_key [TERMS];
  logic [8:0]  term_exponent [TERMS];
  logic [TERMS-1:0] term_sign;

  for (genvar i = 0; i < 16; i++) begin : g_product
    logic [15:0] q;
    logic [7:0]  k;
    logic        term_zero;

    // Mark a zero term by its exponent alone. A nonzero term has an
    // exponent of at least 12, so alignment can clear the others and the
    // multiplier needs no operand mask.
    assign q = query[16*i+15:16*i];
    assign k = key_row[8*i+7:8*i];
    assign term_zero = (q[14:7] == 8'd0) || (q[14:7] == 8'd255) || (k[6:0] == 7'h7F) || (k[6:0] == 7'h00);

    assign term_query[i] = q[6:0];
    assign term_key[i] = {k[6:3] != 4'd0, k[2:0]};
    assign term_exponent[i] = term_zero ? 9'd0 : 9'(q[14:7]) + 9'((k[6:3] == 4'd0) ? 4'd1 : k[6:3]) + 9'(PRODUCT_EXPONENT_OFFSET);
    assign term_sign[i] = q[15] ^ k[7];
  end

  // Decode bias term
  logic bias_zero;

  assign bias_zero = (key_bias[14:7] == 8'd0) || (key_bias[14:7] == 8'd255);
  assign term_query[16] = key_bias[6:0];
  assign term_key[16] = 4'd8;
  assign term_exponent[16] = bias_zero ? 9'd0 : 9'(key_bias[14:7]) + 9'd17;
  assign term_sign[16] = key_bias[15];

  // Pick the multiple 0, Q, 2Q or 3Q of one key digit
  function automatic logic [9:0] multiple(input logic [1:0] digit, input logic [7:0] base, input logic [9:0] triple);
    case (digit)
      2'd1: multiple = 10'(base);
      2'd2: multiple = 10'(base) << 1;
      2'd3: multiple = triple;
      default: multiple = '0;
    endcase
  endfunction

  logic [9:0] term_low [TERMS];
  logic [9:0] term_high [TERMS];

  for (genvar i = 0; i < TERMS; i++) begin : g_multiple
    logic [7:0] base;
    logic [9:0] triple;

    assign base = {1'b1, term_query[i]};
    assign triple = 10'(base) + (10'(base) << 1);
    assign term_low[i] = multiple(term_key[i][1:0], base, triple);
    assign term_high[i] = multiple(term_key[i][3:2], base, triple);
  end

  // Register the terms and the largest exponent of each group of four
  logic [9:0]  mantissa_low [TERMS];
  logic [9:0]  mantissa_high [TERMS];
  logic [11:0] mantissa [TERMS];
  logic [8:0]  exponent [TERMS];
  // Packed, since its stages are written on different stage clocks
  logic [1:0][TERMS-1:0] sign;
  logic [8:0]  group_max [GROUPS];
  logic [8:0]  group_input [GROUPS-1][5];

  for (genvar g = 0; g < GROUPS - 1; g++) begin : g_group
    assign group_input[g] = '{term_exponent[4*g], term_exponent[4*g+1], term_exponent[4*g+2], term_exponent[4*g+3], 9'd0};
  end

  always_ff @(posedge stage_clk[1]) begin
    mantissa_low <= term_low;
    mantissa_high <= term_high;
    exponent <= term_exponent;
    sign[0] <= term_sign;
    for (int g = 0; g < GROUPS - 1; g++) begin
      group_max[g] <= largest(group_input[g]);
    end
    group_max[GROUPS-1] <= term_exponent[16];
  end

  // Add the product digits, find the largest exponent and each term's distance
  // from it, and count the negative terms
  logic [8:0]  exponent_max;
  logic [3:0]  distance [TERMS];
  logic        far [TERMS];
  logic [4:0]  negative_count;
  logic [4:0]  count;
  logic [8:0]  largest_exponent;

  assign largest_exponent = largest(group_max);

  always_comb begin
    count = '0;
    for (int i = 0; i < TERMS; i++) begin
      count = count + 5'(sign[0][i]);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    exponent_max <= largest_exponent;
    negative_count <= count;
    for (int i = 0; i < TERMS; i++) begin
      distance[i] <= largest_exponent[3:0] - exponent[i][3:0];
      far[i] <= (10'(exponent[i]) + 10'd16) <= 10'(largest_exponent) || exponent[i] == 9'd0;
    end
    for (int i = 0; i < TERMS; i++) begin
      mantissa[i] <= 12'(mantissa_low[i]) + (12'(mantissa_high[i]) << 2);
    end
    sign[1] <= sign[0];
  end

  // Align to the largest exponent and take the one's complement of
  // negative terms; the negative count supplies the missing ones. A
  // cleared term adds all ones and its one, so its sign has no effect.
  logic [20:0] rows [18];
  logic [20:0] level1 [12];
  logic [20:0] level2 [8];
  logic [20:0] partial [8];
  logic [1:0][5:0] score_shift;

  always_comb begin
    for (int i = 0; i < TERMS; i++) begin
      logic [15:0] shifted;
      shifted = far[i] ? 16'd0 : {mantissa[i], 4'b0000} >> distance[i];
      rows[i] = 21'(signed'({sign[1][i], shifted ^ {16{sign[1][i]}}}));
    end
    rows[17] = 21'(negative_count);
    for (int j = 0; j < 6; j++) begin
      {level1[2*j], level1[2*j+1]} = compress(rows[3*j], rows[3*j+1], rows[3*j+2]);
    end
    for (int j = 0; j < 4; j++) begin
      {level2[2*j], level2[2*j+1]} = compress(level1[3*j], level1[3*j+1], level1[3*j+2]);
    end
  end

  // Reduce to eight rows and select the score shift: S * 2^(Emax - 150),
  // taken as (S << shift) >>> 20
  always_ff @(posedge stage_clk[3]) begin
    partial <= level2;
    if (exponent_max <= 9'd130) begin
      score_shift[0] <= 6'd0;
    end else if (exponent_max >= 9'd164) begin
      score_shift[0] <= 6'd34;
    end else begin
      score_shift[0] <= 6'(exponent_max - 9'd130);
    end
  end

  // Reduce to a sum and a carry row and mark the sum bits that must equal
  // the sign for the score to fit
  logic [20:0] level3 [6];
  logic [20:0] level4 [4];
  logic [20:0] level5 [3];
  logic [20:0] sum_row;
  logic [20:0] carry_row;
  logic [20:0] overflow_mask;

  always_comb begin
    {level3[0], level3[1]} = compress(partial[0], partial[1], partial[2]);
    {level3[2], level3[3]} = compress(partial[3], partial[4], partial[5]);
    level3[4] = partial[6];
    level3[5] = partial[7];
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    {level4[2], level4[3]} = compress(level3[3], level3[4], level3[5]);
    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge stage_clk[4]) begin
    {sum_row, carry_row} <= compress(level5[0], level5[1], level5[2]);
    score_shift[1] <= score_shift[0];
    for (int b = 0; b < 21; b++) begin
      overflow_mask[b] <= 7'(score_shift[0]) + 7'(b) >= 7'd33;
    end
  end

  // Resolve the sum
  logic signed [20:0] sum;
  logic [5:0]         score_shift_final;
  logic [20:0]        overflow_final;

  always_ff @(posedge stage_clk[5]) begin
    sum <= sum_row + carry_row;
    score_shift_final <= score_shift[1];
    overflow_final <= overflow_mask;
  end

  // Scale and saturate the score. The score fits when every sum bit under
  // the mask equals the sign; at the largest shift only a zero sum fits.
  logic signed [54:0] scaled;
  logic               overflow;

  assign scaled = 55'(sum) <<< score_shift_final;
  assign overflow = ((sum ^ {21{sum[20]}}) & overflow_final) != 21'd0 || (score_shift_final == 6'd34 && sum[20]);

  always_ff @(posedge stage_clk[6]) begin
    if (overflow) begin
      score <= sum[20] ? -14'sd8192 : 14'sd8191;
    end else begin
      score <= scaled[33:20];
    end
  end

endmodule
