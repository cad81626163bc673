// ============================================================================
// sav_ring_node.sv
// Register ring node on the ring clock
// ============================================================================

module sav_ring_node
  import sav_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_n_async,
  input  logic [NODE_W-1:0]       node_id,

  input  logic                    in_valid,
  input  logic [RING_W-1:0]       in_data,
  output logic                    out_valid,
  output logic [RING_W-1:0]       out_data,

  output logic                    access_open,
  output logic                    access_write,
  output logic [REG_ADDR_W-1:0]   access_addr,
  output logic [REG_DATA_W-1:0]   access_data,
  input  logic                    answer_ready,
  input  logic [1:0]              answer_status,
  input  logic [REG_DATA_W-1:0]   answer_data
);

  logic                  access_q;
  logic                  answer_q;
  logic [RING_W-1:0]     frame_q;
  logic                  out_valid_q;
  logic [RING_W-1:0]     out_data_q;

  logic                  addressed;
  logic                  take;
  logic                  bounce;
  logic                  send;
  logic [RING_W-1:0]     busy_frame;

  // Slot decode
  assign addressed = in_valid
                   && !in_data[F_RESPONSE]
                   && (in_data[F_NODE_LO +: NODE_W] == node_id);
  assign take      = addressed && !access_q;
  assign bounce    = addressed && access_q;
  assign send      = !in_valid && answer_q;

  always_comb begin
    busy_frame                           = in_data;
    busy_frame[F_RESPONSE]               = 1'b1;
    busy_frame[F_STATUS_LO +: 2]         = ST_BUSY;
  end

  // Access in progress, from take until the answer has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      answer_q <= 1'b0;
    end else begin
      if (take) begin
        access_q <= 1'b1;
      end else if (send) begin
        access_q <= 1'b0;
      end

      if (answer_ready) begin
        answer_q <= 1'b1;
      end else if (send) begin
        answer_q <= 1'b0;
      end
    end
  end

  // Request frame, turned into the answer in place. It is loaded only while
  // the crossing has its request low, because the core reads it as held data.
  always_ff @(posedge clk) begin
    if (take) begin
      frame_q <= in_data;
    end else if (answer_ready) begin
      frame_q[F_RESPONSE]       <= 1'b1;
      frame_q[F_STATUS_LO +: 2] <= answer_status;
      if (!frame_q[F_WRITE]) begin
        frame_q[F_DATA_LO +: REG_DATA_W] <= answer_data;
      end
    end
  end

  assign access_open  = access_q && !answer_q;
  assign access_write = frame_q[F_WRITE];
  assign access_addr  = frame_q[F_ADDR_LO +: REG_ADDR_W];
  assign access_data  = frame_q[F_DATA_LO +: REG_DATA_W];

  // Outgoing slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= (in_valid && !take) || send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data_q <= frame_q;
    end else if (bounce) begin
      out_data_q <= busy_frame;
    end else begin
      out_data_q <= in_data;
    end
  end

  // The synchronous reset acts only from the third edge, so the valid is
  // gated from the instant the ring reset falls
  assign out_valid = out_valid_q && rst_n_async;
  assign out_data  = out_data_q;

endmodule
