// Accumulator conversion testbench
module kva_out_unit_tb;

  localparam int LOADS = 20000;
  localparam int LATENCY = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         load = 1'b0;
  logic [639:0] accumulator = '0;
  logic         result_valid;
  logic [255:0] result_data;

  kva_out u_out (.*);

  always #5 clk = ~clk;

  // Round the magnitude to 8 significant bits, nearest even
  function automatic logic [15:0] to_bf16(input logic signed [39:0] a);
    logic [40:0] magnitude;
    int          top;
    int          drop;
    logic [40:0] kept;
    logic [40:0] rest;
    logic [40:0] half;
    if (a == 0) begin
      return 16'h0000;
    end
    magnitude = a < 0 ? 41'(-42'(a)) : 41'(a);
    top = 0;
    for (int b = 0; b < 41; b++) begin
      if (magnitude[b]) begin
        top = b;
      end
    end
    if (top > 7) begin
      drop = top - 7;
      kept = magnitude >> drop;
      rest = magnitude & ((41'd1 << drop) - 41'd1);
      half = 41'd1 << (drop - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 41'd1;
      end
      if (kept == 41'd256) begin
        kept = 41'd128;
        top = top + 1;
      end
    end else begin
      kept = magnitude << (7 - top);
    end
    return {a[39], 8'(top - 24 + 127), kept[6:0]};
  endfunction

  // Draw an accumulator with the hard cases weighted in
  function automatic logic [39:0] draw();
    int          kind;
    int          position;
    logic [39:0] value;
    kind = $urandom_range(0, 7);
    position = $urandom_range(0, 39);
    value = {$urandom(), $urandom()};
    case (kind)
      0: value = 40'd1 << position;
      1: value = -(40'd1 << position);
      2: value = (40'd1 << position) - 40'd1;
      3: value = -((40'd1 << position) - 40'd1);
      4: value = value >> position;
      5: value = (value >> position) | {40{1'b1}} << (40 - position);
      6: value = ((value >> position) | 40'd1) << position;
      default: value = value;
    endcase
    return value;
  endfunction

  // Expected results in load order
  logic [255:0] expected [$];
  int           errors = 0;
  int           checked = 0;

  always @(negedge clk) begin
    if (result_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("kva_out_unit_tb: result without a load");
      end else begin
        logic [255:0] want;
        want = expected.pop_front();
        if (want != result_data) begin
          errors++;
          if (errors <= 10) begin
            for (int i = 0; i < 16; i++) begin
              if (want[16*i+:16] != result_data[16*i+:16]) begin
                $display("kva_out_unit_tb: result %0d element %0d: got %h, expected %h", checked, i, result_data[16*i+:16], want[16*i+:16]);
              end
            end
          end
        end
        checked++;
      end
    end
  end

  // Load back to back every second cycle, with random gaps, and change the
  // accumulators every cycle as the running sums do
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < LOADS; n++) begin
      logic [255:0] want;
      for (int i = 0; i < 16; i++) begin
        accumulator[40*i+:40] = draw();
        want[16*i+:16] = to_bf16(accumulator[40*i+:40]);
      end
      expected.push_back(want);
      load = 1'b1;
      @(negedge clk);
      load = 1'b0;
      for (int i = 0; i < 16; i++) begin
        accumulator[40*i+:40] = draw();
      end
      @(negedge clk);
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0) @(negedge clk);
      if (n % 5000 == 4999) begin
        $display("kva_out_unit_tb: %0d loads, %0d checked, %0d errors", n + 1, checked, errors);
      end
    end
    repeat (LATENCY + 2) @(negedge clk);
    if (checked != LOADS || expected.size() != 0) begin
      errors++;
      $display("kva_out_unit_tb: %0d of %0d results seen", checked, LOADS);
    end
    if (errors != 0) begin
      $fatal(1, "kva_out_unit_tb: FAIL, %0d errors", errors);
    end
    $display("kva_out_unit_tb: PASS, %0d results of 16 elements", checked);
    $finish;
  end

endmodule
