// ============================================================================
// sav_refill.sv
// Refill products of one way
// ============================================================================

module sav_refill
  import sav_pkg::*;
(
  input  logic [RATE_W-1:0]  commit_rate,
  input  logic [RATE_W-1:0]  peak_rate,
  input  logic [STAMP_W-1:0] elapsed,

  output logic [TOKEN_W-1:0] commit_refill,
  output logic [TOKEN_W-1:0] peak_refill,
  output logic               commit_over,
  output logic               peak_over
);

  localparam int PRODUCT_W = RATE_W + STAMP_W;

  logic [PRODUCT_W-1:0] commit_product;
  logic [PRODUCT_W-1:0] peak_product;

  assign commit_product = PRODUCT_W'(commit_rate) * PRODUCT_W'(elapsed);
  assign peak_product   = PRODUCT_W'(peak_rate) * PRODUCT_W'(elapsed);

  // A product above the token width always reaches the burst. The flag goes
  // to the cap in S5, which keeps the saturation out of this cycle.
  assign commit_refill  = commit_product[TOKEN_W-1:0];
  assign peak_refill    = peak_product[TOKEN_W-1:0];
  assign commit_over    = (commit_product[PRODUCT_W-1:TOKEN_W] != '0);
  assign peak_over      = (peak_product[PRODUCT_W-1:TOKEN_W] != '0);

endmodule
