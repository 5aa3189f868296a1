// Reset synchronizer
module kva_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // The kit's scan flops have no reset pin, so assertion is taken combinationally
  // from the port and only the release is synchronized.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1 & rst_in_n;
  end

  // Assert at once, release after two edges; bypass in test
  assign rst_out_n = test_mode ? rst_in_n : (stage2 & rst_in_n);

endmodule
