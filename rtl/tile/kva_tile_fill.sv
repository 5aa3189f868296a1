// Tile fetch port
module kva_tile_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fetch_valid,
  input  logic         fetch_half,
  input  logic         fetch_bank,
  input  logic [7:0]   fetch_addr,
  input  logic [255:0] fetch_data,

  output logic         fill_valid,
  output logic         fill_half,
  output logic         fill_bank,
  output logic [7:0]   fill_address,
  output logic [255:0] fill_data
);

  logic port_clk;

  // Clock the half-beat register only when a half beat arrives
  kva_clock_gate u_port_gate (
    .clk(clk),
    .enable(fetch_valid),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fetch_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    fill_half <= fetch_half;
    fill_bank <= fetch_bank;
    fill_address <= fetch_addr;
    fill_data <= fetch_data;
  end

endmodule
