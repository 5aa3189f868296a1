// Behavioural tile stand-in for the top unit bench
module kva_tile
  import kva_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_valid,
  input  logic         fetch_half,
  input  logic         fetch_bank,
  input  logic [7:0]   fetch_addr,
  input  logic [255:0] fetch_data,
  input  logic         cand_valid,
  input  logic         cand_buf,
  input  logic [1:0]   cand_lane,
  input  logic         cand_half,
  input  logic [255:0] cand_data,
  input  logic         mb_start,
  input  logic         mb_buf,
  input  logic         mb_bank,
  input  logic [9:0]   mb_len,
  input  logic [15:0]  mb_recip,
  input  logic [2:0]   mb_lanes,
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_data,
  output logic         res_valid,
  output logic [1:0]   res_lane,
  output logic [255:0] res_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  typedef struct {
    longint start;
    int     length;
    bit     buffer;
    bit     bank;
    logic [15:0] recip;
    logic [2:0]  lanes;
  } microbatch_t;

  logic [511:0] bank_mem [2][256];
  logic [255:0] query [2][4];
  logic [255:0] own [2][4];
  logic [15:0]  bias [64];
  microbatch_t  flight [$];
  longint cycle;
  longint last_start;
  int     last_length;
  longint buffer_free [2];
  longint bank_free [2];
  longint busy_until;
  int     violations;

  assign scan_out = 16'd0;

  initial begin
    for (int entry = 0; entry < 64; entry++) begin
      bias[entry] = 16'd0;
    end
    cycle = 0;
    violations = 0;
    last_start = -100000;
    last_length = 0;
    busy_until = -1;
    buffer_free[0] = 0;
    buffer_free[1] = 0;
    bank_free[0] = 0;
    bank_free[1] = 0;
  end

  function automatic logic [63:0] fold256(input logic [255:0] value);
    return value[63:0] + 64'd3 * value[127:64] + 64'd5 * value[191:128] + 64'd7 * value[255:192];
  endfunction

  function automatic logic [255:0] compute(input microbatch_t batch, input int lane);
    logic [63:0]  history;
    logic [511:0] row;
    logic [127:0] key;
    logic [127:0] value;
    logic [15:0]  bias_fold;
    history = 64'd0;
    for (int token = 0; token < batch.length; token++) begin
      row = bank_mem[batch.bank][token >> 1];
      key = (token & 1) ? row[383:256] : row[127:0];
      value = (token & 1) ? row[511:384] : row[255:128];
      history = (history * 64'h100000001B3) ^ key[63:0] ^ {key[127:96], key[31:0]} ^ value[63:0] ^ value[127:64];
    end
    bias_fold = 16'd0;
    for (int entry = 0; entry < 64; entry++) begin
      bias_fold = bias_fold + bias[entry] * 16'(entry + 1);
    end
    return {10'(batch.length), batch.recip, 2'(lane), bias_fold, 20'd0,
            fold256(own[batch.buffer][lane]), fold256(query[batch.buffer][lane]), history};
  endfunction

  task automatic violation(input string what);
    violations++;
    $display("%m: contract violation at cycle %0d: %s", cycle, what);
    $fatal(1, "tile contract violated");
  endtask

  always @(posedge clk) begin
    microbatch_t batch;
    bit driven;
    cycle++;
    res_valid <= 1'b0;
    if (!rst_n) begin
      flight.delete();
      last_start = -100000;
      busy_until = -1;
      buffer_free[0] = 0;
      buffer_free[1] = 0;
      bank_free[0] = 0;
      bank_free[1] = 0;
    end else begin
      // Fetch half beats
      if (fetch_valid) begin
        if (cycle < bank_free[fetch_bank]) begin
          violation($sformatf("fetch into bank %0d before %0d", fetch_bank, bank_free[fetch_bank]));
        end
        if (fetch_half) begin
          bank_mem[fetch_bank][fetch_addr][511:256] = fetch_data;
        end else begin
          bank_mem[fetch_bank][fetch_addr][255:0] = fetch_data;
        end
      end

      // Candidate half beats
      if (cand_valid) begin
        if (cycle < buffer_free[cand_buf]) begin
          violation($sformatf("staging write into buffer %0d before %0d", cand_buf, buffer_free[cand_buf]));
        end
        if (cand_lane >= 2'(LANES)) begin
          violation("staging write to a missing lane");
        end
        if (cand_half) begin
          own[cand_buf][cand_lane] = cand_data;
        end else begin
          query[cand_buf][cand_lane] = cand_data;
        end
      end

      // Bias writes
      if (cfg_valid) begin
        if (cycle <= busy_until || mb_start) begin
          violation("bias write while a microbatch is in flight");
        end
        bias[cfg_addr] = cfg_data;
      end

      // Starts
      if (mb_start) begin
        int top_lane;
        if (cycle < last_start + last_length + 1) begin
          violation("start closer than n + 1 to the previous one");
        end
        if ((cycle + mb_len) - (last_start + last_length) < 4 * LANES) begin
          violation("first results closer than 4 * LANES");
        end
        if (mb_lanes == 3'd0 || (mb_lanes >> LANES) != 3'd0) begin
          violation("bad lane mask");
        end
        if (mb_len == 10'd0 || mb_len > 10'd512) begin
          violation("bad length");
        end
        top_lane = 0;
        for (int lane = 0; lane < 3; lane++) begin
          if (mb_lanes[lane]) begin
            top_lane = lane;
          end
        end
        batch.start = cycle;
        batch.length = int'(mb_len);
        batch.buffer = mb_buf;
        batch.bank = mb_bank;
        batch.recip = mb_recip;
        batch.lanes = mb_lanes;
        flight.push_back(batch);
        last_start = cycle;
        last_length = int'(mb_len);
        buffer_free[mb_buf] = cycle + mb_len + 24;
        bank_free[mb_bank] = cycle + mb_len + 24;
        busy_until = cycle + mb_len + RESULT_DELAY + top_lane;
      end

      // Results: lane j of a start in cycle S is on the pins in cycle S + n + RESULT_DELAY + j
      driven = 0;
      for (int index = 0; index < flight.size(); index++) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (flight[index].lanes[lane] && (cycle + 1 == flight[index].start + flight[index].length + RESULT_DELAY + lane)) begin
            if (driven) begin
              violation("two results in one cycle");
            end
            driven = 1;
            res_valid <= 1'b1;
            res_lane <= 2'(lane);
            res_data <= compute(flight[index], lane);
          end
        end
      end
      while (flight.size() > 0 && (cycle + 1 > flight[0].start + flight[0].length + RESULT_DELAY + 2)) begin
        void'(flight.pop_front());
      end
    end
  end

endmodule
