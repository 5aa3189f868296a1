// APB registers and core handshake
module kva_apb_regs
  import kva_pkg::*;
(
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  queue_level,
  input  logic [1:0]  bank_owned,
  input  logic        busy,
  input  logic        axi_resp_error,
  input  logic        cand_frame_error,
  input  logic        cand_count_error,
  input  logic [2:0]  users_done,

  output logic        push_valid,
  output logic [27:0] push_page,
  output logic [9:0]  push_length,
  output logic [15:0] push_count,
  input  logic        push_ok,

  output logic        bias_valid,
  output logic [2:0]  bias_head,
  output logic [5:0]  bias_entry,
  output logic [15:0] bias_data,
  input  logic        bias_ok
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERR = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h00C;
  localparam logic [11:0] ADDR_DONE = 12'h010;
  localparam logic [11:0] ADDR_USERS = 12'h014;
  localparam logic [11:0] ADDR_DESC_BASE = 12'h020;
  localparam logic [11:0] ADDR_DESC_BASEH = 12'h024;
  localparam logic [11:0] ADDR_DESC_LEN = 12'h028;
  localparam logic [11:0] ADDR_DESC_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_DESC_TAG = 12'h030;
  localparam logic [11:0] ADDR_DESC_PUSH = 12'h034;

  localparam int ERR_DESC_ALIGN = 0;
  localparam int ERR_DESC_RANGE = 1;
  localparam int ERR_AXI_RESP = 2;
  localparam int ERR_CAND_FRAME = 3;
  localparam int ERR_CAND_COUNT = 4;
  localparam int ERR_QUEUE_FULL = 5;
  localparam int ERR_TABLE_BUSY = 6;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    WAIT_ACK
  } apb_state_t;

  // APB side registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  apb_state_t  state;
  logic        served;
  logic        request;
  logic        reset_ack;
  logic [8:0]  irq_enable;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        access_start;
  logic        local_register;
  logic        core_register;
  logic        ack_sync;
  logic        reset_flag_sync;
  logic        core_down_sync;
  logic [7:0]  flags_sync;

  // Core side registers
  logic        request_sync;
  logic        reset_ack_sync;
  logic        reset_flag;
  logic        core_down;
  logic        ack;
  logic        access;
  logic        busy_q;
  logic [31:0] read_value;
  logic [31:0] core_rdata;
  logic        core_error;
  logic [6:0]  err;
  logic [6:0]  err_set;
  logic [6:0]  err_clear;
  logic        done;
  logic        done_clear;
  logic [15:0] users;
  logic [19:0] desc_base;
  logic [7:0]  desc_base_high;
  logic [9:0]  desc_length;
  logic [15:0] desc_count;
  logic [15:0] desc_tag;
  logic        bias_address;
  logic        range_ok;
  logic        write_access;

  // Register the APB inputs
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // Decode the address
  assign local_register = (paddr_q == ADDR_ID) || (paddr_q == ADDR_IRQ_EN);
  assign core_register = (paddr_q == ADDR_STATUS) || (paddr_q == ADDR_ERR) || (paddr_q == ADDR_DONE)
                         || (paddr_q == ADDR_USERS) || (paddr_q == ADDR_DESC_BASE)
                         || (paddr_q == ADDR_DESC_BASEH) || (paddr_q == ADDR_DESC_LEN)
                         || (paddr_q == ADDR_DESC_COUNT) || (paddr_q == ADDR_DESC_TAG)
                         || (paddr_q == ADDR_DESC_PUSH) || (paddr_q[11] && (paddr_q[1:0] == 2'b00));
  assign access_start = psel_q && penable_q && !served && (state == IDLE);

  // Leave the handshake synchronizers out of reset, so an abandoned handshake
  // is still seen after presetn.
  kva_sync #(.WIDTH(3)) u_core_to_apb (
    .clk(pclk),
    .rst_n(1'b1),
    .async_in({ack, reset_flag, core_down}),
    .sync_out({ack_sync, reset_flag_sync, core_down_sync})
  );

  kva_sync #(.WIDTH(8)) u_flags_to_apb (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .async_in({done, err}),
    .sync_out(flags_sync)
  );

  // Serve local registers at once and core registers through the handshake
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      served <= 1'b0;
      request <= 1'b0;
      reset_ack <= 1'b0;
      irq_enable <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      irq <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      reset_ack <= reset_flag_sync && !request;
      irq <= |(flags_sync[6:0] & irq_enable[6:0]) || (flags_sync[7] && irq_enable[8]);
      if (!penable_q) begin
        served <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (access_start) begin
            if (local_register || !core_register || core_down_sync) begin
              served <= 1'b1;
              apb_pready <= 1'b1;
              apb_pslverr <= !local_register;
              if (local_register && pwrite_q && (paddr_q == ADDR_IRQ_EN)) begin
                irq_enable <= {pwdata_q[8], 1'b0, pwdata_q[6:0]};
              end
              if (local_register && !pwrite_q) begin
                if (paddr_q == ADDR_ID) begin
                  apb_prdata <= {16'h4B56, 8'h01, 6'd0, 2'(LANES)};
                end else begin
                  apb_prdata <= {23'd0, irq_enable};
                end
              end
            end else begin
              state <= WAIT_FREE;
            end
          end
        end

        // Wait for the previous handshake and any reset acknowledge to finish
        WAIT_FREE: begin
          if (core_down_sync) begin
            state <= IDLE;
            served <= 1'b1;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!ack_sync && !reset_ack && !reset_flag_sync) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        default: begin
          if (reset_flag_sync || ack_sync) begin
            state <= IDLE;
            request <= 1'b0;
            served <= 1'b1;
            apb_pready <= 1'b1;
            apb_pslverr <= reset_flag_sync || core_error;
            if (!reset_flag_sync && !hold_write) begin
              apb_prdata <= core_rdata;
            end
          end
        end
      endcase
    end
  end

  // Hold the access fields stable while the request crosses
  always_ff @(posedge pclk) begin
    if (access_start) begin
      hold_addr <= paddr_q;
      hold_write <= pwrite_q;
      hold_wdata <= pwdata_q;
    end
  end

  // Core side of the handshake
  kva_sync #(.WIDTH(2)) u_apb_to_core (
    .clk(clk),
    .rst_n(1'b1),
    .async_in({request, reset_ack}),
    .sync_out({request_sync, reset_ack_sync})
  );

  // A core reset raises reset_flag, which stays up until the APB side has
  // seen it and withdrawn any request, so an old request is never served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_flag <= 1'b1;
      core_down <= 1'b1;
      ack <= 1'b0;
    end else begin
      core_down <= 1'b0;
      if (reset_flag) begin
        if (reset_ack_sync && !request_sync) begin
          reset_flag <= 1'b0;
        end
      end else if (request_sync && !ack) begin
        ack <= 1'b1;
      end else if (!request_sync && ack) begin
        ack <= 1'b0;
      end
    end
  end

  assign access = !reset_flag && request_sync && !ack;
  assign write_access = access && hold_write;
  assign bias_address = hold_addr[11];
  assign range_ok = (desc_length != 10'd0) && (desc_length <= 10'd512) && (desc_count != 16'd0);

  // Descriptor pushes and bias writes
  assign push_valid = write_access && (hold_addr == ADDR_DESC_PUSH) && range_ok;
  assign push_page = {desc_base_high, desc_base};
  assign push_length = desc_length;
  assign push_count = desc_count;

  assign bias_valid = write_access && bias_address;
  assign bias_head = hold_addr[10:8];
  assign bias_entry = hold_addr[7:2];
  assign bias_data = hold_wdata[15:0];

  // Collect the error bits, a set winning over a clear in the same cycle
  always_comb begin
    err_set = '0;
    err_set[ERR_DESC_ALIGN] = write_access && (hold_addr == ADDR_DESC_BASE) && (hold_wdata[11:0] != 12'd0);
    err_set[ERR_DESC_RANGE] = write_access && (hold_addr == ADDR_DESC_PUSH) && !range_ok;
    err_set[ERR_AXI_RESP] = axi_resp_error;
    err_set[ERR_CAND_FRAME] = cand_frame_error;
    err_set[ERR_CAND_COUNT] = cand_count_error;
    err_set[ERR_QUEUE_FULL] = push_valid && !push_ok;
    err_set[ERR_TABLE_BUSY] = bias_valid && !bias_ok;
  end

  assign err_clear = (write_access && (hold_addr == ADDR_ERR)) ? hold_wdata[6:0] : 7'd0;
  assign done_clear = write_access && (hold_addr == ADDR_DONE) && hold_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err <= '0;
      done <= 1'b0;
      users <= '0;
      desc_base <= '0;
      desc_base_high <= '0;
      desc_length <= '0;
      desc_count <= '0;
      desc_tag <= '0;
    end else begin
      err <= (err & ~err_clear) | err_set;
      done <= (done && !done_clear) || (users_done != 3'd0);
      users <= users + 16'(users_done[0]) + 16'(users_done[1]) + 16'(users_done[2]);
      if (write_access) begin
        case (hold_addr)
          ADDR_DESC_BASE: begin
            if (hold_wdata[11:0] == 12'd0) begin
              desc_base <= hold_wdata[31:12];
            end
          end
          ADDR_DESC_BASEH: desc_base_high <= hold_wdata[7:0];
          ADDR_DESC_LEN: desc_length <= hold_wdata[9:0];
          ADDR_DESC_COUNT: desc_count <= hold_wdata[15:0];
          ADDR_DESC_TAG: desc_tag <= hold_wdata[15:0];
          default: begin
          end
        endcase
      end
    end
  end

  // Select the addressed register every cycle, since the address is held for the whole access
  always_ff @(posedge clk) begin
    busy_q <= busy;
    case (hold_addr)
      ADDR_STATUS: read_value <= {22'd0, bank_owned, 3'd0, queue_level, (queue_level == 3'd4), busy_q};
      ADDR_ERR: read_value <= {25'd0, err};
      ADDR_DONE: read_value <= {31'd0, done};
      ADDR_USERS: read_value <= {16'd0, users};
      ADDR_DESC_BASE: read_value <= {desc_base, 12'd0};
      ADDR_DESC_BASEH: read_value <= {24'd0, desc_base_high};
      ADDR_DESC_LEN: read_value <= {22'd0, desc_length};
      ADDR_DESC_COUNT: read_value <= {16'd0, desc_count};
      ADDR_DESC_TAG: read_value <= {16'd0, desc_tag};
      default: read_value <= '0;
    endcase
  end

  // Answer the access and hold the answer
  always_ff @(posedge clk) begin
    if (access) begin
      core_error <= err_set[ERR_DESC_ALIGN] || err_set[ERR_DESC_RANGE] || err_set[ERR_QUEUE_FULL]
                    || err_set[ERR_TABLE_BUSY];
    end
  end

  kva_gated_reg #(.WIDTH(32)) u_read_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(access),
    .d(read_value),
    .q(core_rdata)
  );

endmodule
