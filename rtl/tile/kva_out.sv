// Lane accumulator to BF16 conversion
module kva_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [639:0] accumulator,
  output logic         result_valid,
  output logic [255:0] result_data
);

  localparam int ELEMENTS = kva_pkg::ELEMENTS;

  // Stage valid and clocks
  logic       normalize_valid;
  logic [2:1] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normalize_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      normalize_valid <= load;
      result_valid <= normalize_valid;
    end
  end

  kva_clock_gate u_gate_magnitude (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(stage_clk[1])
  );

  kva_clock_gate u_gate_round (
    .clk(clk),
    .enable(normalize_valid),
    .scan_en(scan_en),
    .gated_clk(stage_clk[2])
  );

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    logic signed [39:0] value;
    logic [39:0]        absolute;
    logic [5:0]         leading;
    logic               sign;
    logic [39:0]        magnitude;
    logic [5:0]         leading_zeros;
    logic [39:0]        normalized;
    logic               round_up;
    logic [14:0]        packed_value;

    // Take the magnitude and count its leading zeros
    assign value = accumulator[40*i+39:40*i];
    assign absolute = value[39] ? 40'(-value) : 40'(value);

    always_comb begin
      leading = 6'd40;
      for (int b = 0; b < 40; b++) begin
        if (absolute[b]) begin
          leading = 6'(39 - b);
        end
      end
    end

    always_ff @(posedge stage_clk[1]) begin
      sign <= value[39];
      magnitude <= absolute;
      leading_zeros <= leading;
    end

    // Normalize and round to nearest even; a carry out of the fraction
    // steps the exponent
    assign normalized = magnitude << leading_zeros;
    assign round_up = normalized[31] && (normalized[32] || (normalized[30:0] != 31'd0));
    assign packed_value = {8'(8'd142 - 8'(leading_zeros)), normalized[38:32]} + 15'(round_up);

    always_ff @(posedge stage_clk[2]) begin
      if (leading_zeros == 6'd40) begin
        result_data[16*i+15:16*i] <= 16'h0000;
      end else begin
        result_data[16*i+15:16*i] <= {sign, packed_value};
      end
    end
  end

endmodule
