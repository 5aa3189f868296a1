// Candidate lane
module kva_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic [127:0] key_row,
  input  logic [15:0]  key_bias,
  input  logic [255:0] query,
  input  logic [15:0]  key_recip,
  input  logic         key_first,
  input  logic         key_last,
  input  logic         key_active,
  input  logic [127:0] value_row,
  output logic         result_valid,
  output logic [255:0] result_data
);

  // Microbatch tag: first, last, er - 128 and the fraction of 1/n. For n of
  // 1 to 512 the exponent field er lies in 118..127, where the low five bits
  // of er read as a signed number equal er - 128.
  localparam int TAG_WIDTH = 14;

  logic                 token_valid;
  logic [TAG_WIDTH-1:0] key_tag;

  assign token_valid = key_valid && key_active;
  assign key_tag = {key_first, key_last, key_recip[11:7], key_recip[6:0]};

  // Dot product and score
  logic                 score_valid;
  logic [TAG_WIDTH-1:0] score_tag;
  logic signed [13:0]   score;

  kva_dot #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_dot (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(token_valid),
    .in_tag(key_tag),
    .query(query),
    .key_row(key_row),
    .key_bias(key_bias),
    .out_valid(score_valid),
    .out_tag(score_tag),
    .score(score)
  );

  // Weight
  logic                 weight_valid;
  logic [TAG_WIDTH-1:0] weight_tag;
  logic signed [21:0]   weight;

  kva_silu #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_silu (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(score_valid),
    .in_tag(score_tag),
    .score(score),
    .fraction(score_tag[6:0]),
    .out_valid(weight_valid),
    .out_tag(weight_tag),
    .weight(weight)
  );

  // Accumulators
  logic         accumulate_done;
  logic [639:0] accumulator;

  kva_wacc u_wacc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(weight_valid),
    .in_first(weight_tag[13]),
    .in_last(weight_tag[12]),
    .shift_base(signed'(weight_tag[11:7])),
    .weight(weight),
    .value_row(value_row),
    .done(accumulate_done),
    .accumulator(accumulator)
  );

  // Conversion to BF16
  kva_out u_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(accumulate_done),
    .accumulator(accumulator),
    .result_valid(result_valid),
    .result_data(result_data)
  );

endmodule
