// ============================================================================
// xcheck_unreset_output.sv
// Block whose upd_ready register has no reset
// ============================================================================

// The ports are those of sav. Every output is a constant except upd_ready,
// which toggles from a register that starts unknown and is never reset.

module sav
  import sav_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                desc_valid,
  input  logic [DESC_W-1:0]   desc_data,
  output logic                desc_credit,
  input  logic [PT_W-1:0]     pt_in,
  output logic                vrd_valid,
  output logic [VRD_W-1:0]    vrd_data,
  output logic [PT_W-1:0]     pt_out,
  input  logic                upd_valid,
  input  logic [UPD_W-1:0]    upd_data,
  output logic                upd_ready,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,
  input  logic [NODE_W-1:0]   ring_node_id,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [SCAN_W-1:0]   scan_in,
  output logic [SCAN_W-1:0]   scan_out
);

  logic ready_q;

  always_ff @(posedge clk) begin
    ready_q <= !ready_q;
  end

  assign upd_ready      = ready_q;
  assign desc_credit    = 1'b0;
  assign vrd_valid      = 1'b0;
  assign vrd_data       = '0;
  assign pt_out         = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = '0;
  assign scan_out       = '0;

endmodule
