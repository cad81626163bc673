// ============================================================================
// sav_table_port.sv
// Macro ports of the session, prefix and policer tables
// ============================================================================

module sav_table_port
  import sav_pkg::*;
(
  input  logic                        clk,
  input  logic                        slot_next,

  // Read at the coming slot edge
  input  logic                        issue,
  input  logic [SET_W-1:0]            issue_set,

  // Writes at the other edges
  input  logic                        init_write,
  input  logic [ROW_W-1:0]            init_row,
  input  logic                        evict_valid,
  input  logic                        evict_dirty_session,
  input  logic                        evict_dirty_prefix,
  input  logic                        evict_dirty_policer,
  input  logic [SET_W-1:0]            evict_set,
  input  logic [SESS_ROW_W-1:0]       evict_session,
  input  logic [PFX_ROW_W-1:0]        evict_prefix,
  input  logic [POL_ROW_W-1:0]        evict_policer,

  // Read data, one row for each macro of a pair
  output logic [1:0][SESS_ROW_W-1:0]  session_read,
  output logic [1:0][PFX_ROW_W-1:0]   prefix_read,
  output logic [1:0][POL_ROW_W-1:0]   policer_read
);

  logic                  read;
  logic                  write;
  logic [ROW_W-1:0]      address;
  logic [1:0]            half_read;
  logic [1:0]            half_write;
  logic [1:0]            session_write;
  logic [1:0]            prefix_write;
  logic [1:0]            policer_write;
  logic [SESS_ROW_W-1:0] session_data;
  logic [PFX_ROW_W-1:0]  prefix_data;
  logic [POL_ROW_W-1:0]  policer_data;

  // Port use: reads at slot edges, writes between them
  assign read    = slot_next && issue;
  assign write   = !slot_next && (init_write || evict_valid);

  always_comb begin
    address = evict_set[ROW_W-1:0];
    if (read) begin
      address = issue_set[ROW_W-1:0];
    end else if (init_write) begin
      address = init_row;
    end
  end

  // set[8] picks the macro of each pair
  assign half_read[0]  = read && !issue_set[ROW_W];
  assign half_read[1]  = read &&  issue_set[ROW_W];
  assign half_write[0] = write && (init_write || !evict_set[ROW_W]);
  assign half_write[1] = write && (init_write ||  evict_set[ROW_W]);

  // Initialization clears every table, an eviction writes its dirty rows
  assign session_write = half_write & {2{init_write || evict_dirty_session}};
  assign prefix_write  = half_write & {2{init_write || evict_dirty_prefix}};
  assign policer_write = half_write & {2{init_write || evict_dirty_policer}};

  assign session_data  = init_write ? '0 : evict_session;
  assign prefix_data   = init_write ? '0 : evict_prefix;
  assign policer_data  = init_write ? '0 : evict_policer;

  for (genvar half = 0; half < 2; half++) begin : g_half
    sav_sram_256x256 u_session (
      .clk        (clk),
      .enable     (half_read[half] || session_write[half]),
      .write      (session_write[half]),
      .address    (address),
      .write_data (session_data),
      .read_data  (session_read[half])
    );

    sav_sram_256x128 u_prefix (
      .clk        (clk),
      .enable     (half_read[half] || prefix_write[half]),
      .write      (prefix_write[half]),
      .address    (address),
      .write_data (prefix_data),
      .read_data  (prefix_read[half])
    );

    sav_sram_256x128 u_policer (
      .clk        (clk),
      .enable     (half_read[half] || policer_write[half]),
      .write      (policer_write[half]),
      .address    (address),
      .write_data (policer_data),
      .read_data  (policer_read[half])
    );
  end

endmodule
