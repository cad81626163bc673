// ============================================================================
// sav.sv
// Benitoite-SAV source-address validation and policing block
// ============================================================================

module sav
  import sav_pkg::*;
#(
  parameter int WINDOW_DEPTH = 7
) (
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

  logic                                  core_rst_n;
  logic                                  core_rst_n_async;
  logic                                  ring_rst_n_sync;
  logic                                  ring_rst_n_async;

  logic [7:0]                            tick;
  logic [PROFILES-1:0][PROFILE_BITS-1:0] profiles;
  logic                                  profile_write_any;
  logic [PROFILE_W-1:0]                  profile_write_index;
  logic [PROFILE_BITS-1:0]               profile_write_value;
  logic                                  init_done;
  logic                                  update_held;
  logic [COUNTERS-1:0]                   count_event;

  logic                                  access_open;
  logic                                  access_write;
  logic [REG_ADDR_W-1:0]                 access_addr;
  logic [REG_DATA_W-1:0]                 access_data;
  logic                                  answer_ready;
  logic [1:0]                            answer_status;
  logic [REG_DATA_W-1:0]                 answer_data;

  logic                                  reg_access;
  logic                                  reg_write;
  logic [REG_ADDR_W-1:0]                 reg_addr;
  logic [REG_DATA_W-1:0]                 reg_wdata;
  logic [REG_DATA_W-1:0]                 reg_rdata;
  logic [1:0]                            reg_status;

  // Resets
  sav_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_async (core_rst_n_async),
    .rst_n_sync  (core_rst_n)
  );

  sav_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_async (ring_rst_n_async),
    .rst_n_sync  (ring_rst_n_sync)
  );

  // Check pipeline
  sav_pipeline #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_pipeline (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .rst_n_async         (core_rst_n_async),
    .scan_en             (scan_en),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_credit         (desc_credit),
    .upd_valid           (upd_valid),
    .upd_data            (upd_data),
    .upd_ready           (upd_ready),
    .vrd_valid           (vrd_valid),
    .vrd_data            (vrd_data),
    .tick                (tick),
    .profiles            (profiles),
    .profile_write_any   (profile_write_any),
    .profile_write_index (profile_write_index),
    .profile_write_value (profile_write_value),
    .init_done           (init_done),
    .update_held         (update_held),
    .count_event         (count_event)
  );

  // Egress bus stages
  sav_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // Register ring
  sav_ring_node u_ring_node (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n_sync),
    .rst_n_async   (ring_rst_n_async),
    .node_id       (ring_node_id),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .access_open   (access_open),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_data   (access_data),
    .answer_ready  (answer_ready),
    .answer_status (answer_status),
    .answer_data   (answer_data)
  );

  sav_reg_xfer u_reg_xfer (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .access_open   (access_open),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_data   (access_data),
    .answer_ready  (answer_ready),
    .answer_status (answer_status),
    .answer_data   (answer_data),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_status    (reg_status)
  );

  sav_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .access              (reg_access),
    .write               (reg_write),
    .addr                (reg_addr),
    .wdata               (reg_wdata),
    .rdata               (reg_rdata),
    .status              (reg_status),
    .init_done           (init_done),
    .update_held         (update_held),
    .count_event         (count_event),
    .tick                (tick),
    .profiles            (profiles),
    .profile_write_any   (profile_write_any),
    .profile_write_index (profile_write_index),
    .profile_write_value (profile_write_value)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
