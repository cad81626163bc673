// ============================================================================
// sav_sync.sv
// Two-stage synchronizer for one level signal
// ============================================================================

module sav_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_q;
  logic second_q;

  // No reset: both stages settle to the source level within two edges
  always_ff @(posedge clk) begin
    first_q  <= d;
    second_q <= first_q;
  end

  assign q = second_q;

endmodule
