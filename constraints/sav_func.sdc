# ============================================================================
# sav_func.sdc
# Functional mode constraints of sav, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan multiplexers select functional data and clock gates
# follow their enables
set_case_analysis 0 [get_ports scan_en]

# Functional mode: both resets come through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram macros have a typical view only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Descriptor port, west
set_input_delay  {*}$core_edge -max 445 [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$core_edge -min 0   [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core_edge -max 445 [get_ports desc_credit]
set_output_delay {*}$core_edge -min 0   [get_ports desc_credit]

# Verdict port, east
set_output_delay {*}$core_edge -max 500 [get_ports {vrd_valid vrd_data*}]
set_output_delay {*}$core_edge -min 0   [get_ports {vrd_valid vrd_data*}]

# Update port, north
set_input_delay  {*}$core_edge -max 610 [get_ports {upd_valid upd_data*}]
set_input_delay  {*}$core_edge -min 0   [get_ports {upd_valid upd_data*}]
set_output_delay {*}$core_edge -max 610 [get_ports upd_ready]
set_output_delay {*}$core_edge -min 0   [get_ports upd_ready]

# Egress bus, west to east
set_input_delay  {*}$core_edge -max 555 [get_ports pt_in*]
set_input_delay  {*}$core_edge -min 0   [get_ports pt_in*]
set_output_delay {*}$core_edge -max 555 [get_ports pt_out*]
set_output_delay {*}$core_edge -min 0   [get_ports pt_out*]

# Register ring, south
set_input_delay  {*}$ring_edge -max 5000 [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set_input_delay  {*}$ring_edge -min 0    [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set_output_delay {*}$ring_edge -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_edge -min 0    [get_ports {ring_out_valid ring_out_data*}]

# Scan chains, south. They carry no function in this mode, and a budget of
# half the period of each chain's clock keeps them constrained without an
# exception. Chain 31 holds the ring_clk flops, the others the clk flops.
set ring_chain 31
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {$chain != $ring_chain} {
    lappend core_scan_in  scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
  }
}

set_input_delay  {*}$core_edge -max 555  [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 555  [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$ring_edge -max 5000 [get_ports scan_in\[$ring_chain\]]
set_input_delay  {*}$ring_edge -min 0    [get_ports scan_in\[$ring_chain\]]
set_output_delay {*}$ring_edge -max 5000 [get_ports scan_out\[$ring_chain\]]
set_output_delay {*}$ring_edge -min 0    [get_ports scan_out\[$ring_chain\]]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# Access request into the core: first stage of a two-stage synchronizer.
# Bounded to one core period so that the handshake latency stays as modelled.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_reg_xfer.u_request_sync.first_q*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_reg_xfer.u_request_sync.first_q*/D]

# Access frame (write flag, address, data) held by the ring node while the
# request is high, and read by the core only after the request synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ring_node.frame_q*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_ring_node.frame_q*] -to [get_clocks clk]

# Acknowledge and core reset state into the ring clock: first stages of
# two-stage synchronizers
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_reg_xfer.u_ack_sync.first_q*/D u_reg_xfer.u_core_running_sync.first_q*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_reg_xfer.u_ack_sync.first_q*/D u_reg_xfer.u_core_running_sync.first_q*/D}]

# Response status and read data, held by the core while the acknowledge is
# high, and loaded on the ring side only after the acknowledge synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_reg_xfer.response_*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells u_reg_xfer.response_*] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously: bounded into the clear pins of its
# synchronizer, with no hold requirement
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset.sync_q*/RESETN]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_core_reset.sync_q*/RESETN]

# ring_rst_n asserts asynchronously: bounded into the clear pins of its
# synchronizer, with no hold requirement
set_max_delay 1111 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_reset.sync_q*/RESETN]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_reset.sync_q*/RESETN]
