// AXI4 history reader
module kva_axi_reader (
  input  logic         clk,
  input  logic         rst_n,

  // Read address channel
  output logic         arvalid,
  input  logic         axi_arready,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,

  // Read data channel
  input  logic         axi_rvalid,
  output logic         rready,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Descriptor queue head
  input  logic         desc_valid,
  input  logic [27:0]  desc_page,
  input  logic [9:0]   desc_length,
  input  logic [15:0]  desc_count,
  output logic         desc_take,

  // Bank claim for the next user in order
  output logic         claim_valid,
  output logic [9:0]   claim_length,
  output logic [15:0]  claim_count,
  input  logic         claim_grant,

  // Beats for the spine
  output logic         beat_valid,
  output logic [2:0]   beat_head,
  output logic [7:0]   beat_pair,
  output logic         beat_bank,
  output logic [511:0] beat_data,

  output logic         fill_done,
  output logic         resp_error,
  output logic         active
);

  localparam int MAX_OUTSTANDING = 8;

  // Address side
  logic        issue_busy;
  logic [27:0] issue_page;
  logic [11:0] issue_beats;
  logic [3:0]  outstanding;
  logic        issue;
  logic        burst_done;

  // Users between the two sides
  logic [1:0]  user_count;
  logic        user_write;
  logic        user_read;
  logic [9:0]  user_length [2];
  logic [15:0] user_count_field [2];
  logic        user_write_slot;
  logic        user_read_slot;

  // Users that hold a bank
  logic [1:0]  grant_count;
  logic        claim_slot;
  logic        granted;
  logic        next_granted;

  // Data side
  logic        handover;
  logic [9:0]  handover_length;
  logic [11:0] remaining;
  logic [11:0] remaining_next;
  logic [10:0] beat_index;
  logic        user_bank;
  logic        port_valid;
  logic        port_last;
  logic [1:0]  port_resp;

  // Take a descriptor when the address side is idle and the data side has room
  assign desc_take = desc_valid && !issue_busy && (user_count != 2'd2);
  assign user_write = desc_take;

  // Issue one burst at a time, at most eight outstanding
  assign issue = issue_busy && !arvalid && (outstanding < 4'(MAX_OUTSTANDING));
  assign burst_done = port_valid && port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      arvalid <= 1'b0;
      outstanding <= '0;
    end else begin
      if (desc_take) begin
        issue_busy <= 1'b1;
      end else if (issue && (issue_beats <= 12'd64)) begin
        issue_busy <= 1'b0;
      end

      if (issue) begin
        arvalid <= 1'b1;
      end else if (axi_arready) begin
        arvalid <= 1'b0;
      end

      outstanding <= outstanding + 4'(issue) - 4'(burst_done);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_take) begin
      issue_page <= desc_page;
      issue_beats <= {desc_length + 10'd1, 2'b00} & 12'hff8;
    end else if (issue) begin
      issue_page <= issue_page + 28'd1;
      issue_beats <= issue_beats - 12'd64;
    end
  end

  // Hold the request fields while arvalid is high
  always_ff @(posedge clk) begin
    if (issue) begin
      araddr <= {issue_page, 12'h000};
    end
  end

  // Burst length is a control output, so it leaves reset known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arlen <= 8'd0;
    end else if (issue) begin
      if (issue_beats >= 12'd64) begin
        arlen <= 8'd63;
      end else begin
        arlen <= 8'(issue_beats - 12'd1);
      end
    end
  end

  // Keep each user's length and count until its data has arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_count <= '0;
      user_write_slot <= 1'b0;
      user_read_slot <= 1'b0;
    end else begin
      user_count <= user_count + 2'(user_write) - 2'(user_read);
      if (user_write) begin
        user_write_slot <= !user_write_slot;
      end
      if (user_read) begin
        user_read_slot <= !user_read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (user_write) begin
      user_length[user_write_slot] <= desc_length;
      user_count_field[user_write_slot] <= desc_count;
    end
  end

  // Claim the next user's bank while the previous user still fills
  assign claim_valid = (grant_count != user_count);
  assign claim_length = user_length[claim_slot];
  assign claim_count = user_count_field[claim_slot];

  assign granted = (grant_count != 2'd0);
  assign next_granted = (grant_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_count <= '0;
      claim_slot <= 1'b0;
    end else begin
      grant_count <= grant_count + 2'(claim_grant) - 2'(fill_done);
      if (claim_grant) begin
        claim_slot <= !claim_slot;
      end
    end
  end

  // Register the read data port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= axi_rvalid && rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= axi_rdata;
    port_last <= axi_rlast;
    port_resp <= axi_rresp;
  end

  // Count the user's beats. A handshake is seen only in the cycle after it, so
  // rready drops one beat early and the last beat may take a bubble.
  assign remaining_next = remaining - 12'(port_valid);
  assign fill_done = port_valid && (remaining == 12'd1);
  assign user_read = fill_done;

  // Hand the data side to the next granted user as soon as it is free
  assign handover = granted ? (fill_done && (next_granted || claim_grant)) : claim_grant;
  assign handover_length = user_length[granted ? !user_read_slot : user_read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      rready <= 1'b0;
      beat_index <= '0;
      user_bank <= 1'b0;
    end else begin
      if (fill_done) begin
        user_bank <= !user_bank;
      end
      if (handover) begin
        remaining <= {handover_length + 10'd1, 2'b00} & 12'hff8;
        beat_index <= '0;
        rready <= 1'b1;
      end else begin
        remaining <= remaining_next;
        beat_index <= beat_index + 11'(port_valid);
        rready <= granted && (remaining_next > 12'(rready));
      end
    end
  end

  assign beat_valid = port_valid;
  assign beat_head = beat_index[2:0];
  assign beat_pair = beat_index[10:3];
  assign beat_bank = user_bank;
  assign resp_error = port_valid && (port_resp != 2'b00);
  assign active = issue_busy || arvalid || (outstanding != 4'd0) || (user_count != 2'd0);

  // Only taken users hold banks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant_count <= user_count);

  // rready never asks for a beat beyond the filling user's count
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !rready || (granted && (remaining_next != 12'd0)));

endmodule
