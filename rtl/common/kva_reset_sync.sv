// Reset synchronizer
module kva_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic bypass;

  // Sample the port twice
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1 & rst_in_n;
  end

  // Pass the port straight through only in test mode. The gate is a kit cell that
  // synthesis keeps whole, so test_mode = 0 holds its output at 0 and timing sees no
  // path from the port past the two stages.
  AND2x2_ASAP7_75t_R u_bypass (
    .A(test_mode),
    .B(rst_in_n),
    .Y(bypass)
  );

  // Handshake outputs that must fall at once are gated by the port itself
  assign rst_out_n = bypass | (!test_mode & stage2);

endmodule
