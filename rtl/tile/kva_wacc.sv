// Lane weighted value accumulation
module kva_wacc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [4:0]  shift_base,
  input  logic signed [22:0] weight,
  input  logic [127:0]       value_row,
  output logic               done,
  output logic [639:0]       accumulator
);

  localparam int ELEMENTS = kva_pkg::ELEMENTS;
  localparam int STAGES = 4;

  // Stage valids and clocks
  logic [STAGES-1:1] valid;
  logic [STAGES:1]   stage_clk;
  logic              first;
  logic              last [STAGES-1:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      done <= 1'b0;
    end else begin
      valid <= {valid[STAGES-2:1], in_valid};
      done <= valid[STAGES-1] && last[STAGES-1];
    end
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    logic stage_enable;
    if (s == 1) begin : g_first
      assign stage_enable = in_valid;
    end else begin : g_next
      assign stage_enable = valid[s-1];
    end
    kva_clock_gate u_clock_gate (
      .clk(clk),
      .enable(stage_enable),
      .scan_en(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // Carry the microbatch flags
  logic signed [22:0] weight_held;

  always_ff @(posedge stage_clk[1]) begin
    first <= in_first;
    last[1] <= in_last;
    weight_held <= weight;
  end

  always_ff @(posedge stage_clk[2]) begin
    last[2] <= last[1];
  end

  always_ff @(posedge stage_clk[3]) begin
    last[3] <= last[2];
  end

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    logic [7:0]         v;
    logic [3:0]         mantissa;
    logic               negative [2:1];
    logic [4:0]         shift [2:1];
    logic signed [26:0] product;
    logic signed [49:0] widened;
    logic [39:0]        increment;
    logic               carry_in;
    logic               restart;
    logic               restart_held;
    logic signed [40:0] total;
    logic signed [39:0] sum;

    // Decode the value and its shift er + max(ev, 1) - 128, offset by nine
    assign v = value_row[8*i+7:8*i];

    always_ff @(posedge stage_clk[1]) begin
      mantissa <= (v[6:0] == 7'h7F) ? 4'd0 : {v[6:3] != 4'd0, v[2:0]};
      negative[1] <= v[7] && (v[6:0] != 7'h7F) && (v[6:0] != 7'h00);
      shift[1] <= 5'(7'(shift_base) + 7'sd9 + 7'((v[6:3] == 4'd0) ? 4'd1 : v[6:3]));
    end

    // Multiply the weight by the value mantissa
    always_ff @(posedge stage_clk[2]) begin
      product <= weight_held * signed'({1'b0, mantissa});
      negative[2] <= negative[1];
      shift[2] <= shift[1];
      restart <= first;
    end

    // Shift, keeping nine bits below the point. A negative increment is the
    // complement of the shifted magnitude plus a carry-in that is dropped
    // when set bits were shifted out, so both signs round toward minus
    // infinity. The first-token flag is copied for each element to keep its
    // fanout off the adder path.
    assign widened = 50'(product) <<< shift[2];

    always_ff @(posedge stage_clk[3]) begin
      increment <= widened[48:9] ^ {40{negative[2]}};
      carry_in <= negative[2] && (widened[8:0] == 9'd0);
      restart_held <= restart;
    end

    // Accumulate with saturation, restarting on a microbatch's first token
    assign total = (restart_held ? 41'sd0 : 41'(sum)) + 41'(signed'(increment)) + 41'(carry_in);

    always_ff @(posedge stage_clk[4]) begin
      if (total > 41'sh7F_FFFF_FFFF) begin
        sum <= 40'sh7F_FFFF_FFFF;
      end else if (total < -41'sh80_0000_0000) begin
        sum <= -40'sh80_0000_0000;
      end else begin
        sum <= total[39:0];
      end
    end

    assign accumulator[40*i+39:40*i] = sum;
  end

endmodule
