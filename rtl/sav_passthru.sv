// ============================================================================
// sav_passthru.sv
// Two egress bus stages crossing the block
// ============================================================================

module sav_passthru (
  input  logic                     clk,
  input  logic [sav_pkg::PT_W-1:0] pt_in,
  output logic [sav_pkg::PT_W-1:0] pt_out
);

  logic [sav_pkg::PT_W-1:0] west_q;
  logic [sav_pkg::PT_W-1:0] east_q;

  // No reset: the bus keeps flowing through a core reset
  always_ff @(posedge clk) begin
    west_q <= pt_in;
    east_q <= west_q;
  end

  assign pt_out = east_q;

endmodule
