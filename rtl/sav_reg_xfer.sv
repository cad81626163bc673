// ============================================================================
// sav_reg_xfer.sv
// Register access handshake between ring and core clocks
// ============================================================================

module sav_reg_xfer
  import sav_pkg::*;
(
  // Ring side
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    access_open,
  input  logic                    access_write,
  input  logic [REG_ADDR_W-1:0]   access_addr,
  input  logic [REG_DATA_W-1:0]   access_data,
  output logic                    answer_ready,
  output logic [1:0]              answer_status,
  output logic [REG_DATA_W-1:0]   answer_data,

  // Core side
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    reg_access,
  output logic                    reg_write,
  output logic [REG_ADDR_W-1:0]   reg_addr,
  output logic [REG_DATA_W-1:0]   reg_wdata,
  input  logic [REG_DATA_W-1:0]   reg_rdata,
  input  logic [1:0]              reg_status
);

  logic                   request_q;
  logic                   release_q;
  logic [1:0]             status_q;
  logic [REG_DATA_W-1:0]  read_data_q;
  logic                   ack_seen;
  logic                   core_running;
  logic                   abandon;
  logic                   complete;

  logic                   request_seen;
  logic                   capture;
  logic                   served_q;
  logic                   access_q;
  logic                   ack_q;
  logic                   held_write_q;
  logic [REG_ADDR_W-1:0]  held_addr_q;
  logic [REG_DATA_W-1:0]  held_data_q;
  logic [1:0]             response_status_q;
  logic [REG_DATA_W-1:0]  response_data_q;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  sav_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  sav_sync u_core_running_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  // Handshake on the ring side: idle, request (request_q high) and release
  // (request low, waiting for the acknowledge to fall). Idle raises the
  // request only once the acknowledge is low, because a ring reset can leave
  // the core's acknowledge of a cleared access still high.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      if (request_q) begin
        if (!core_running || ack_seen) begin
          request_q <= 1'b0;
          release_q <= 1'b1;
        end
      end else if (release_q) begin
        if (!ack_seen) begin
          release_q <= 1'b0;
        end
      end else if (access_open) begin
        if (!core_running) begin
          release_q <= 1'b1;
        end else if (!ack_seen) begin
          request_q <= 1'b1;
        end
      end
    end
  end

  // Answer status and read data
  assign abandon  = !core_running && (request_q || (!release_q && access_open));
  assign complete = core_running && request_q && ack_seen;

  always_ff @(posedge ring_clk) begin
    if (abandon) begin
      status_q <= ST_ERROR;
    end else if (complete) begin
      status_q    <= response_status_q;
      read_data_q <= response_data_q;
    end
  end

  assign answer_ready  = release_q && !ack_seen;
  assign answer_status = status_q;
  assign answer_data   = read_data_q;

  // ==========================================================================
  // Core side
  // ==========================================================================

  sav_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  // The held request fields are taken into core registers at the edge after
  // the request is seen, and the access runs from those registers in the next
  // cycle. Only this capture crosses, so the register read mux stays within
  // the core clock.
  assign capture = request_seen && !served_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      held_write_q <= access_write;
      held_addr_q  <= access_addr;
      held_data_q  <= access_data;
    end
  end

  // One access per request. The response is loaded one edge before the
  // acknowledge rises and holds while it is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q <= 1'b0;
      access_q <= 1'b0;
      ack_q    <= 1'b0;
    end else begin
      served_q <= request_seen;
      access_q <= capture;
      ack_q    <= request_seen && served_q && !access_q;
    end
  end

  assign reg_access = access_q;
  assign reg_write  = held_write_q;
  assign reg_addr   = held_addr_q;
  assign reg_wdata  = held_data_q;

  always_ff @(posedge clk) begin
    if (access_q) begin
      response_status_q <= reg_status;
      response_data_q   <= reg_rdata;
    end
  end

endmodule
