# ============================================================================
# settings.tcl
# Floorplan, pin and scan targets of the stages and checks
# ============================================================================

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sav"}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Starting utilization counts synthesized cells, without their buffers, and
# macros. A placed database also counts taps, scan flops and repair, which
# the ceiling allows for.
set utilization          0.48
set utilization_floor    0.47
set utilization_ceiling  0.62
set aspect_ratio         1.6
set aspect_tolerance     0.01
set core_margin          2.16
set site                 asap7sc7p5t
set row_height           0.270
set site_width           0.054
set macro_grid           0.432

# ----------------------------------------------------------------------------
# Macro band
# ----------------------------------------------------------------------------

# Pairs from west to east in data-flow order: table, kit macro, instance
# pattern and the width of the channel that both pin edges face
set macro_pairs {
  session  fakeram7_256x256  *         24.0
  prefix   fakeram_256x128   *prefix*  16.0
  policer  fakeram_256x128   *polic*   16.0
}
set macro_halo           2.0
set pair_gap             0.0
set pass_column_min      12.0

# Ports of the bus whose two stages are fenced in strips at the band's ends
set pass_in_pattern      pt_in*
set pass_out_pattern     pt_out*
set pass_stage_width     10.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Port pattern, edge and part of the edge. The macro band's height is the
# south part of the west and east edges, the logic band the north part.
set pin_plan {
  desc_*      west   logic
  pt_in*      west   band
  vrd_*       east   logic
  pt_out*     east   band
  clk         north  middle
  rst_n       north  all
  upd_*       north  all
  ring_*      south  east_end
  scan_*      south  east_end
  test_mode   south  east_end
}
set south_pin_span       48.0
# The clock port stands over the middle of the die, where its tree's
# trunk runs straight down to the centre of the registers
set clock_pin_span       16.0
set pin_layer_hor        M4
set pin_layer_ver        M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains          32
set scan_chain_max       500
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_clock_ports     {clk ring_clk}
set test_mode_port       test_mode
# Gate of each scan input and scan output: Y = A and B, with B on test_mode
set scan_out_gate_cell   AND2x2_ASAP7_75t_R
set scan_gate_data       A
set scan_gate_enable     B
set scan_gate_output     Y

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set bottom_routing_layer M2
set top_routing_layer    M7
