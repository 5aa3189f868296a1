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
  localparam int UNITS = ELEMENTS / 2;

  // Eight converters take the lower half of the accumulators in the load
  // cycle and the upper half from a holding register one cycle later. Loads
  // come at least two cycles apart, so each stage serves one half a cycle.
  // The upper half's leading sign bits are counted as it is held, which
  // keeps the count off the select's fanout.
  logic [2:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      result_valid <= 1'b0;
    end else begin
      step <= {step[1], load};
      result_valid <= step[2];
    end
  end

  // Stage clocks
  logic hold_clk;
  logic magnitude_clk;
  logic lower_clk;
  logic upper_clk;

  kva_clock_gate u_gate_hold (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  kva_clock_gate u_gate_magnitude (
    .clk(clk),
    .enable(load || step[1]),
    .scan_en(scan_en),
    .gated_clk(magnitude_clk)
  );

  kva_clock_gate u_gate_lower (
    .clk(clk),
    .enable(step[1]),
    .scan_en(scan_en),
    .gated_clk(lower_clk)
  );

  kva_clock_gate u_gate_upper (
    .clk(clk),
    .enable(step[2]),
    .scan_en(scan_en),
    .gated_clk(upper_clk)
  );

  // Count the leading sign bits of a value, 40 for 0 and -1
  function automatic logic [5:0] leading_signs(input logic [39:0] value);
    logic [39:0] complement;
    complement = value ^ {40{value[39]}};
    leading_signs = 6'd40;
    for (int b = 0; b < 40; b++) begin
      if (complement[b]) begin
        leading_signs = 6'(39 - b);
      end
    end
  endfunction

  for (genvar j = 0; j < UNITS; j++) begin : g_unit
    logic [39:0]        upper_hold;
    logic [5:0]         upper_count;
    logic signed [39:0] value;
    logic               negative;
    logic [39:0]        absolute;
    logic [5:0]         leading;
    logic               sign;
    logic [39:0]        magnitude;
    logic [5:0]         count;
    logic [40:0]        shifted;
    logic [39:0]        below;
    logic               sticky;
    logic               round_up;
    logic [7:0]         exponent;
    logic [7:0]         exponent_next;
    logic [6:0]         fraction;
    logic [6:0]         fraction_next;
    logic [15:0]        converted;
    logic [15:0]        lower;
    logic [15:0]        upper;

    // Hold the upper half
    always_ff @(posedge hold_clk) begin
      upper_hold <= accumulator[40*(j+UNITS)+39:40*(j+UNITS)];
      upper_count <= leading_signs(accumulator[40*(j+UNITS)+39:40*(j+UNITS)]);
    end

    // Take the magnitude and count the leading sign bits in parallel. For a
    // negative value the count of the one's complement can exceed the
    // magnitude's leading zeros by one, which the normalize step sees in
    // the extra top bit.
    assign value = step[1] ? upper_hold : accumulator[40*j+39:40*j];
    assign negative = value[39];
    assign absolute = negative ? 40'(-value) : 40'(value);
    assign leading = step[1] ? upper_count : leading_signs(accumulator[40*j+39:40*j]);

    always_ff @(posedge magnitude_clk) begin
      sign <= negative;
      magnitude <= absolute;
      count <= leading;
    end

    // Normalize. The extra top bit is set only when the magnitude is a
    // power of two, which needs no rounding. The sticky bits come from the
    // unshifted magnitude.
    assign shifted = {1'b0, magnitude} << count;

    always_comb begin
      for (int b = 0; b < 40; b++) begin
        below[b] = 7'(b) + 7'(count) <= 7'd30;
      end
    end

    assign sticky = (magnitude & below) != 40'd0;

    // Round to nearest even. Both exponents come from the count alone and
    // the fraction increment runs beside the round decision, so only a
    // select follows it. A carry out of the fraction and a power of two
    // (extra top bit, never rounded) both take the next exponent.
    assign round_up = shifted[31] && (shifted[32] || sticky);
    assign exponent = 8'(8'd142 - 8'(count));
    assign exponent_next = 8'(8'd143 - 8'(count));
    assign fraction = shifted[38:32];
    assign fraction_next = fraction + 7'd1;

    always_comb begin
      if (count == 6'd40 && !sign) begin
        converted = 16'h0000;
      end else if (round_up) begin
        converted = {sign, (fraction == 7'h7F) ? exponent_next : exponent, fraction_next};
      end else begin
        converted = {sign, shifted[40] ? exponent_next : exponent, fraction};
      end
    end

    always_ff @(posedge lower_clk) begin
      lower <= converted;
    end

    always_ff @(posedge upper_clk) begin
      upper <= converted;
    end

    assign result_data[16*j+15:16*j] = lower;
    assign result_data[16*(j+UNITS)+15:16*(j+UNITS)] = upper;
  end

endmodule
