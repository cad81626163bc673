// ============================================================================
// sav_init.sv
// Slot phase, table clearing and refresh timing
// ============================================================================

module sav_init
  import sav_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  output logic             slot_next,
  output logic             init_write,
  output logic [ROW_W-1:0] init_row,
  output logic             init_done,
  output logic             credit_start,
  output logic             refresh_due
);

  localparam int CYCLE_W = ROW_W + 1;

  logic [CYCLE_W-1:0] cycle_q;
  logic               init_done_q;

  // Cycle count from reset, also the slot phase after initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 1'b1;
    end
  end

  // Initialization ends at edge c, the first slot edge after the last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
    end else if (credit_start) begin
      init_done_q <= 1'b1;
    end
  end

  assign credit_start = !init_done_q && (cycle_q == '1);

  // Slot edges follow odd counts, so that c falls on one
  assign slot_next    = cycle_q[0];

  // Zero rows at the edges between slot edges. The reset term stops writes
  // while the count is held at zero.
  assign init_write   = rst_n && !init_done_q && !cycle_q[0];
  assign init_row     = cycle_q[CYCLE_W-1:1];

  // Refresh raised at c + 32k, k of 1 or more
  assign refresh_due  = init_done_q
                     && (cycle_q % CYCLE_W'(REFRESH_EVERY) == CYCLE_W'(REFRESH_EVERY - 1));

  assign init_done    = init_done_q;

endmodule
