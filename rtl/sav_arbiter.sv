// ============================================================================
// sav_arbiter.sv
// Slot arbitration between checks, updates and refreshes
// ============================================================================

module sav_arbiter
  import sav_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             slot_next,
  input  logic             init_done,
  input  logic             refresh_due,
  input  logic             check_waiting,
  input  logic             update_waiting,

  output logic             grant_check,
  output logic             grant_update,
  output logic             grant_refresh,
  output logic [SET_W-1:0] refresh_set
);

  // Holds up to RESERVED_EVERY - 1
  localparam int RUN_W = 4;

  logic             slot;
  logic             other_waiting;
  logic             grant_other;
  logic [RUN_W-1:0] run_q;
  logic             last_refresh_q;
  logic             refresh_waiting_q;
  logic [SET_W-1:0] refresh_set_q;

  // Eligibility: every waiting flag is set at an edge up to r - 1 for an
  // operation that reached the block at an edge up to r - 2
  assign slot          = slot_next && init_done;
  assign other_waiting = update_waiting || refresh_waiting_q;

  // One slot in RESERVED_EVERY for updates and refreshes while checks wait
  assign grant_check   = slot && check_waiting
                      && (!other_waiting || (run_q != RUN_W'(RESERVED_EVERY - 1)));
  assign grant_other   = slot && other_waiting && !grant_check;

  // Updates and refreshes alternate when both wait
  assign grant_update  = grant_other && update_waiting
                      && (!refresh_waiting_q || last_refresh_q);
  assign grant_refresh = grant_other && !grant_update;

  // Checks granted in a row while another operation waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= '0;
    end else if (grant_check && other_waiting) begin
      run_q <= run_q + 1'b1;
    end else if (grant_check || grant_other) begin
      run_q <= '0;
    end
  end

  // Kind of the last update or refresh slot, so that the first choice goes
  // to the update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_refresh_q <= 1'b1;
    end else if (grant_other) begin
      last_refresh_q <= grant_refresh;
    end
  end

  // Refresh raise and walk. A raised refresh absorbs the next one, also
  // when it issues at the edge of that raise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_waiting_q <= 1'b0;
      refresh_set_q     <= '0;
    end else begin
      refresh_waiting_q <= refresh_waiting_q ? !grant_refresh : refresh_due;
      if (grant_refresh) begin
        refresh_set_q <= refresh_set_q + 1'b1;
      end
    end
  end

  assign refresh_set = refresh_set_q;

endmodule
