// ============================================================================
// sav_sram_256x128.sv
// Prefix and policer table macro wrapper
// ============================================================================

module sav_sram_256x128
  import sav_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ROW_W-1:0]     address,
  input  logic [POL_ROW_W-1:0] write_data,
  output logic [POL_ROW_W-1:0] read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
