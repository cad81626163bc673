// ============================================================================
// sav_bucket.sv
// Bypass, refill add, cap and colour tests of one way
// ============================================================================

module sav_bucket
  import sav_pkg::*;
(
  input  logic                   bypass,
  input  logic                   tick_passed,
  input  logic [POL_ENTRY_W-1:0] own_entry,
  input  logic [POL_ENTRY_W-1:0] prior_entry,
  input  logic [TOKEN_W-1:0]     commit_refill,
  input  logic [TOKEN_W-1:0]     peak_refill,
  input  logic                   commit_over,
  input  logic                   peak_over,
  input  logic [RATE_W-1:0]      commit_rate,
  input  logic [RATE_W-1:0]      peak_rate,
  input  logic [TOKEN_W-1:0]     commit_burst,
  input  logic [TOKEN_W-1:0]     peak_burst,
  input  logic [TOKEN_W-1:0]     bytes,
  input  logic [STAMP_W-1:0]     now,

  output logic [POL_ENTRY_W-1:0] base_entry,
  output logic [POL_ENTRY_W-1:0] refilled_entry,
  output logic                   commit_short,
  output logic                   peak_short
);

  logic               commit_full;
  logic               peak_full;
  logic [TOKEN_W-1:0] commit_add;
  logic [TOKEN_W-1:0] peak_add;
  logic [TOKEN_W:0]   commit_sum;
  logic [TOKEN_W:0]   peak_sum;
  logic [TOKEN_W-1:0] commit_capped;
  logic [TOKEN_W-1:0] peak_capped;

  // A bypassed entry was stamped two cycles ago, so it is at most one tick
  // old and takes one tick of rate when its stamp differs
  assign base_entry = bypass ? prior_entry : own_entry;

  always_comb begin
    commit_add = commit_refill;
    peak_add   = peak_refill;
    if (bypass) begin
      commit_add = tick_passed ? TOKEN_W'(commit_rate) : '0;
      peak_add   = tick_passed ? TOKEN_W'(peak_rate)   : '0;
    end
  end

  // A refill above the token width fills the bucket to its burst, because
  // every burst fits in the token width and the packet's bytes are below it
  assign commit_full   = !bypass && commit_over;
  assign peak_full     = !bypass && peak_over;

  assign commit_sum    = (TOKEN_W+1)'(base_entry[P_COMMIT_LO +: TOKEN_W]) + (TOKEN_W+1)'(commit_add);
  assign peak_sum      = (TOKEN_W+1)'(base_entry[P_PEAK_LO +: TOKEN_W])   + (TOKEN_W+1)'(peak_add);

  assign commit_capped = (commit_full || (commit_sum > (TOKEN_W+1)'(commit_burst))) ? commit_burst
                                                                                   : commit_sum[TOKEN_W-1:0];
  assign peak_capped   = (peak_full || (peak_sum > (TOKEN_W+1)'(peak_burst)))       ? peak_burst
                                                                                   : peak_sum[TOKEN_W-1:0];

  // min(burst, sum) < bytes, tested on both operands in parallel
  assign commit_short  = (commit_burst < bytes) || (!commit_full && (commit_sum < (TOKEN_W+1)'(bytes)));
  assign peak_short    = (peak_burst < bytes)   || (!peak_full && (peak_sum < (TOKEN_W+1)'(bytes)));

  always_comb begin
    refilled_entry                           = base_entry;
    refilled_entry[P_COMMIT_LO +: TOKEN_W]   = commit_capped;
    refilled_entry[P_PEAK_LO +: TOKEN_W]     = peak_capped;
    refilled_entry[P_STAMP_LO +: STAMP_W]    = now;
  end

endmodule
