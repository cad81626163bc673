// ============================================================================
// sav_time_base.sv
// Policer time in ticks of 32 x (TICK + 1) cycles
// ============================================================================

module sav_time_base
  import sav_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic [7:0]         tick,
  output logic [STAMP_W-1:0] now,
  output logic [STAMP_W-1:0] now_next
);

  // Longest tick, 32 x 256 cycles
  localparam int PRESCALE_W = 13;

  logic [PRESCALE_W-1:0] prescale_q;
  logic [PRESCALE_W-1:0] tick_last;
  logic [STAMP_W-1:0]    now_q;
  logic                  tick_end;

  // A write that shortens the running tick below its elapsed length ends it
  // at the next edge
  assign tick_last = PRESCALE_W'(TICK_UNIT) * PRESCALE_W'(tick) + PRESCALE_W'(TICK_UNIT - 1);
  assign tick_end  = (prescale_q >= tick_last);

  // Counts from edge c + 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_q <= '0;
      now_q      <= '0;
    end else if (running) begin
      if (tick_end) begin
        prescale_q <= '0;
        now_q      <= now_q + 1'b1;
      end else begin
        prescale_q <= prescale_q + 1'b1;
      end
    end
  end

  assign now = now_q;

  // Time after the next edge, for the policer's early elapsed time
  always_comb begin
    now_next = now_q;
    if (!rst_n) begin
      now_next = '0;
    end else if (running && tick_end) begin
      now_next = now_q + 1'b1;
    end
  end

endmodule
