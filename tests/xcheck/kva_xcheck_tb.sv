// Four-state reset check
`timescale 1ns/1ps
module kva_xcheck_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [511:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic [3:0]   axi_rid = '0;

  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [511:0] cand_data = '0;
  logic         cand_last = 1'b0;
  logic         cand_user_last = 1'b0;

  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [511:0] res_data;
  logic         res_last;
  logic         res_user_last;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  int           failures = 0;

  kva_engine dut (.*);

  // Clocks
  always #0.34 clk = ~clk;
  always #5.003 pclk = ~pclk;

  // Check one control output
  task automatic check(input string name, input logic [15:0] value, input bit report);
    if ($isunknown(value)) begin
      $display("XCHECK FAIL %s is unknown (%b) at %0t", name, value, $time);
      failures++;
    end else if (report) begin
      $display("xcheck ok   %s = %h", name, value);
    end
  endtask

  // Check every control output
  task automatic check_all(input bit report);
    check("axi_arvalid", 16'(axi_arvalid), report);
    check("axi_arlen", 16'(axi_arlen), report);
    check("axi_arsize", 16'(axi_arsize), report);
    check("axi_arburst", 16'(axi_arburst), report);
    check("axi_arid", 16'(axi_arid), report);
    check("axi_rready", 16'(axi_rready), report);
    check("cand_ready", 16'(cand_ready), report);
    check("res_valid", 16'(res_valid), report);
    check("res_last", 16'(res_last), report);
    check("res_user_last", 16'(res_user_last), report);
    check("apb_pready", 16'(apb_pready), report);
    check("apb_pslverr", 16'(apb_pslverr), report);
    check("irq", 16'(irq), report);
    check("scan_out", scan_out, report);
  endtask

  initial begin
    $display("xcheck: holding both resets for 40 ns");
    #40;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: resets released, checking 170 cycles after 30");
    repeat (30) @(posedge clk);
    // Sample the control outputs on every cycle after the reset pipelines have emptied
    for (int cycle = 0; cycle < 170; cycle++) begin
      @(negedge clk);
      check_all(cycle == 169);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown control outputs", failures);
    end
    $finish;
  end

endmodule
