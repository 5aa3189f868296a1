// Single-port SRAM wrapper
module kva_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic sram_clk;

  // Gate the macro's clock with its access enable; the macro draws its full
  // clock energy on every edge whatever ce_in does.
  kva_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(sram_clk)
  );

  fakeram_256x128 u_macro (
    .clk(sram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
