// ============================================================================
// sav_clock_gate.sv
// Integrated clock gate with scan test enable
// ============================================================================

module sav_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Kit cell, so that the test enable reaches the latch and gate simulation
  // sees the cell's own latch timing
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
