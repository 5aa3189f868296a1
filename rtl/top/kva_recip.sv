// Reciprocal of the history length
module kva_recip (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [9:0]  length,

  output logic        done,
  output logic [15:0] recip
);

  logic        busy;
  logic [3:0]  step;
  logic [3:0]  leading;
  logic [9:0]  divisor;
  logic [10:0] remainder;
  logic [9:0]  quotient;
  logic [3:0]  leading_next;
  logic [10:0] trial;
  logic        fits;
  logic        round_up;
  logic [8:0]  mantissa;
  logic [7:0]  exponent;
  logic [6:0]  fraction;

  // Find the leading one of n
  always_comb begin
    leading_next = 4'd0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (length[bit_index]) begin
        leading_next = 4'(bit_index);
      end
    end
  end

  assign trial = remainder - {1'b0, divisor};
  assign fits = !trial[10];

  // Divide 2^18 by n normalized to [512, 1024), one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      step <= 4'd9;
    end else if (busy) begin
      if (step == 4'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        step <= step - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      leading <= leading_next;
      divisor <= length << (4'd9 - leading_next);
      remainder <= 11'd512;
      quotient <= '0;
    end else if (busy) begin
      quotient <= {quotient[8:0], fits};
      if (fits) begin
        remainder <= {trial[9:0], 1'b0};
      end else begin
        remainder <= {remainder[9:0], 1'b0};
      end
    end
  end

  // Round the quotient to 8 significant bits, to nearest even
  assign round_up = quotient[0] && ((remainder != 11'd0) || quotient[1]);
  assign mantissa = {1'b0, quotient[8:1]} + {8'd0, round_up};

  always_comb begin
    if (quotient[9] || mantissa[8]) begin
      exponent = 8'd127 - {4'd0, leading};
      fraction = 7'd0;
    end else begin
      exponent = 8'd126 - {4'd0, leading};
      fraction = mantissa[6:0];
    end
  end

  assign recip = {1'b0, exponent, fraction};

endmodule
