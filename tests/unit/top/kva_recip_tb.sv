// Reciprocal unit bench: every n from 1 to 512 against the rounded real value
`timescale 1ps/1ps
module kva_recip_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [9:0]  length = '0;
  logic        done;
  logic [15:0] recip;
  int          errors = 0;
  int          checks = 0;

  always #340 clk = !clk;

  kva_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .length(length),
    .done(done),
    .recip(recip)
  );

  // Round 1/n to BF16, to nearest even, from its double value
  function automatic logic [15:0] reference(input int n);
    logic [63:0] bits;
    logic [10:0] exponent;
    logic [51:0] fraction;
    logic [8:0]  mantissa;
    logic        round_up;
    bits = $realtobits(1.0 / n);
    exponent = bits[62:52];
    fraction = bits[51:0];
    round_up = fraction[44] && ((fraction[43:0] != 0) || fraction[45]);
    mantissa = {2'b01, fraction[51:45]} + 9'(round_up);
    if (mantissa[8]) begin
      return {1'b0, 8'(exponent - 11'd1023 + 11'd128), 7'd0};
    end
    return {1'b0, 8'(exponent - 11'd1023 + 11'd127), mantissa[6:0]};
  endfunction

  initial begin
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int n = 1; n <= 512; n++) begin
      @(posedge clk);
      #1;
      start = 1'b1;
      length = 10'(n);
      @(posedge clk);
      #1;
      start = 1'b0;
      while (!done) begin
        @(posedge clk);
        #1;
      end
      checks++;
      if (recip !== reference(n)) begin
        $display("ERROR: 1/%0d gives %h, expected %h", n, recip, reference(n));
        errors++;
      end
    end
    $display("[recip] %0d lengths checked", checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
