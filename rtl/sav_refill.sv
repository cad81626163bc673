// ============================================================================
// sav_refill.sv
// Profile lookup and refill products of one way
// ============================================================================

module sav_refill
  import sav_pkg::*;
(
  input  logic [PROFILE_W-1:0]                   profile,
  input  logic [PROFILES-1:0][PROFILE_BITS-1:0]  profiles,
  input  logic [STAMP_W-1:0]                     now,
  input  logic [STAMP_W-1:0]                     stamp,

  output logic [RATE_W-1:0]                      commit_rate,
  output logic [RATE_W-1:0]                      peak_rate,
  output logic [TOKEN_W-1:0]                     commit_burst,
  output logic [TOKEN_W-1:0]                     peak_burst,
  output logic [TOKEN_W-1:0]                     commit_refill,
  output logic [TOKEN_W-1:0]                     peak_refill
);

  localparam int PRODUCT_W = RATE_W + STAMP_W;

  logic [PROFILE_BITS-1:0] rates;
  logic [STAMP_W-1:0]      elapsed;
  logic [PRODUCT_W-1:0]    commit_product;
  logic [PRODUCT_W-1:0]    peak_product;

  assign rates        = profiles[profile];
  assign commit_rate  = rates[R_CIR_LO +: RATE_W];
  assign peak_rate    = rates[R_PIR_LO +: RATE_W];
  assign commit_burst = rates[R_CBS_LO +: TOKEN_W];
  assign peak_burst   = rates[R_PBS_LO +: TOKEN_W];

  // Elapsed ticks, modulo the stamp width
  assign elapsed        = now - stamp;

  assign commit_product = PRODUCT_W'(commit_rate) * PRODUCT_W'(elapsed);
  assign peak_product   = PRODUCT_W'(peak_rate) * PRODUCT_W'(elapsed);

  // Saturated at the largest token count. Every burst fits in TOKEN_W bits,
  // so the capped sum is the same as with the full product.
  assign commit_refill  = (commit_product[PRODUCT_W-1:TOKEN_W] != '0) ? '1
                        : commit_product[TOKEN_W-1:0];
  assign peak_refill    = (peak_product[PRODUCT_W-1:TOKEN_W] != '0) ? '1
                        : peak_product[TOKEN_W-1:0];

endmodule
