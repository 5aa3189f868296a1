// Relative-position bias table
module kva_bias (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_data,

  input  logic [9:0]  distance,
  output logic [15:0] key_bias
);

  logic        write_valid;
  logic [5:0]  write_entry;
  logic [15:0] write_data;
  logic        port_clk;
  logic [63:0][15:0] table_entry;
  logic [5:0]  bucket;
  logic [5:0]  bucket_q;

  // Register the config port
  kva_clock_gate u_port_gate (
    .clk(clk),
    .enable(cfg_valid),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    write_entry <= cfg_addr;
    write_data <= cfg_data;
  end

  // Write one entry; the table has no reset and keeps its contents through rst_n
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry_value;

    kva_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_valid && (write_entry == 6'(entry))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= write_data;
    end

    assign table_entry[entry] = entry_value;
  end

  // Find the bucket: linear below 32, eight per octave above, 63 for 512
  always_comb begin
    if (distance[9]) begin
      bucket = 6'd63;
    end else if (distance[8]) begin
      bucket = {3'b111, distance[7:5]};
    end else if (distance[7]) begin
      bucket = {3'b110, distance[6:4]};
    end else if (distance[6]) begin
      bucket = {3'b101, distance[5:3]};
    end else if (distance[5]) begin
      bucket = {3'b100, distance[4:2]};
    end else begin
      bucket = {1'b0, distance[4:0]};
    end
  end

  // Look the entry up one cycle later
  always_ff @(posedge clk) begin
    bucket_q <= bucket;
    key_bias <= table_entry[bucket_q];
  end

endmodule
