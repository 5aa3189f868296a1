// Tile key and value store
module kva_kv_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic         fill_half,
  input  logic         fill_bank,
  input  logic [7:0]   fill_address,
  input  logic [255:0] fill_data,

  input  logic         key_read,
  input  logic         key_read_last,
  input  logic         key_read_bank,
  input  logic         value_read,
  input  logic         value_read_last,
  input  logic         value_read_bank,
  input  logic [1:0]   bank_busy,

  output logic [127:0] key_row,
  output logic [127:0] value_row
);

  // Index 0 is the key side, index 1 the value side
  logic [1:0]   read_request;
  logic [1:0]   read_last;
  logic [1:0]   read_bank;
  logic [127:0] history_row [2];

  assign read_request = {value_read, key_read};
  assign read_last = {value_read_last, key_read_last};
  assign read_bank = {value_read_bank, key_read_bank};

  for (genvar kind = 0; kind < 2; kind++) begin : g_kind
    logic [8:0]   pointer;
    logic [3:0]   macro_read;
    logic [3:0]   macro_write;
    logic [3:0]   output_valid;
    logic [3:0]   row_select;
    logic [3:0][127:0] register_row;

    // Step the read pointer, back to token 0 after the last history token
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (read_request[kind]) begin
        if (read_last[kind]) begin
          pointer <= '0;
        end else begin
          pointer <= pointer + 9'd1;
        end
      end
    end

    // Macro index is {bank, parity}
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      localparam logic MACRO_BANK = 1'(macro >> 1);
      localparam logic MACRO_PARITY = 1'(macro & 1);

      logic         enable;
      logic [7:0]   address;
      logic [127:0] write_data;
      logic [127:0] read_data;
      logic         register_clk;
      logic [127:0] read_register;

      assign macro_read[macro] = read_request[kind] && (read_bank[kind] == MACRO_BANK) && (pointer[0] == MACRO_PARITY);
      assign macro_write[macro] = fill_valid && (fill_bank == MACRO_BANK) && (fill_half == MACRO_PARITY);

      assign enable = macro_read[macro] | macro_write[macro];
      assign address = macro_write[macro] ? fill_address : pointer[8:1];
      assign write_data = fill_data[128*kind +: 128];

      kva_sram u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .enable(enable),
        .write(macro_write[macro]),
        .address(address),
        .write_data(write_data),
        .read_data(read_data)
      );

      // Capture the macro output straight into its read register
      kva_clock_gate u_register_gate (
        .clk(clk),
        .enable(output_valid[macro]),
        .scan_en(scan_en),
        .gated_clk(register_clk)
      );

      always_ff @(posedge register_clk) begin
        read_register <= read_data;
      end

      assign register_row[macro] = read_register;

      // A macro is never read and written in one cycle
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(macro_read[macro] && macro_write[macro]));
    end

    // Track which macro drives the read register stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        output_valid <= '0;
        row_select <= '0;
      end else begin
        output_valid <= macro_read;
        row_select <= output_valid;
      end
    end

    // Select the read register of the macro read two cycles ago
    always_comb begin
      history_row[kind] = '0;
      for (int macro = 0; macro < 4; macro++) begin
        history_row[kind] = history_row[kind] | (register_row[macro] & {128{row_select[macro]}});
      end
    end
  end

  assign key_row = history_row[0];
  assign value_row = history_row[1];

  // Never fill a bank that a microbatch is reading
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_valid && bank_busy[fill_bank]));

endmodule
