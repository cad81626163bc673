// ============================================================================
// sav_sram_256x256.sv
// Session table macro wrapper
// ============================================================================

module sav_sram_256x256
  import sav_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [ROW_W-1:0]      address,
  input  logic [SESS_ROW_W-1:0] write_data,
  output logic [SESS_ROW_W-1:0] read_data
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
