# ============================================================================
# cts.tcl
# Clock trees and post-tree timing repair
# ============================================================================

source flow/settings.tcl
source flow/backend_util.tcl
source flow/clock_tree.tcl
source flow/scan_util.tcl
source flow/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set sdc_func        [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/sav_func.sdc"}]

# Clock wires are planned on M5, which has 19 ohm/um against the 51 that the
# platform's default clock estimate assumes
set clock_layer     M5

# Trees of the two clocks. The clk tree is regional (build_region_tree):
# the clock reaches a point in each region of the floorplan (three columns
# of the logic band, and the macro band's channels and stage columns)
# through the port buffer, the centre buffer, the region's feed buffer and
# a bank buffer; there every clock gate with registers in the region has a
# copy of its own beside the root buffer of the region's free-running
# registers, and two buffer levels below each reach leaves of at most 16
# clock pins within 24 um of half perimeter, which keep the clock-pin slew
# under the limit at TT (on C4's placement, leaves cut by count alone
# reached 82.3 ps at SS). The levels down to the copies are SLVT; the two
# levels below them are LVT, which draw less leakage on the tree's largest
# share of buffers (design review record, item RT-11). ring_clk keeps the
# tree of build_clock_tree: trunk, centre, its gate or root, two levels.
set tree_settings {
  clk {
    regional      1
    trunk_cell    BUFx24_ASAP7_75t_SL
    trunk_step    100
    feed_cell     BUFx16f_ASAP7_75t_SL
    feed_fraction 0.5
    bank_cell     BUFx16f_ASAP7_75t_SL
    bank_size     8
    copy_min      16
    root_cell     BUFx24_ASAP7_75t_SL
    gate_cell     ICGx5_ASAP7_75t_SL
    logic_columns 3
    leaf_size     16
    leaf_span     24
    level_cells   {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    halo          3.0
  }
  ring_clk {
    regional    0
    trunk_cell  BUFx12_ASAP7_75t_L
    trunk_step  80
    root_cell   BUFx12_ASAP7_75t_L
    gate_cell   ICGx5_ASAP7_75t_L
    leaf_size   16
    leaf_span   24
    levels      2
    level_cells {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    halo        3.0
  }
}
set regroup_buffer  BUFx12_ASAP7_75t_L

# Pad buffers of the branch balance, SLVT like the clk tree so that the
# balance holds from SS to FF
set pad_cell           BUFx12_ASAP7_75t_SL

# Feed buffer sizes that the region balance measures; the balance's
# tolerance in ps, and the slew at a feed's loads in ps at SS that a
# smaller feed may not pass
set feed_cells {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set region_tolerance   5
set feed_slew          60
set balance_tolerance  20
set balance_rounds     6

# On the tree's global route. Run C5 balanced on placement estimates alone,
# and 26 of its 386 first- and second-level nets, which span the window
# rows and the forward stage, reached their loads with 80 to 288 ps of
# slew once routed (45 to 87 ps estimated), the latest register 120 ps
# later than estimated; a global route of C5's tree read 80 ps or more on
# 26 of them as well (back-end run record, section 17). Buffers whose
# nets exceed split_slew at SS on the global route are cloned, and the
# branches are balanced again on that route.
set split_slew         80
set split_rounds       3
set split_halo         3.0

# Port registers of a leaf whose estimated clock latency at SS is more than
# this many ps after sign-off's mean (the mean over all of the clock's
# registers, port_register_offsets) are clocked one buffer early. Sign-off
# holds each port register within 55.6 ps of that mean; one buffer level
# is about 45 ps at SS.
set port_late       25

set setup_margin    0
set slvt_ceiling    0.25

file mkdir $build_dir/reports

read_db $build_dir/5_detail.odb
source flow/platform.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer

# The scan enable and test_mode are left free in the flow, so that their
# nets are buffered and the shift paths get hold repair; sign-off holds them
# in each mode (read_flow_constraints)
read_flow_constraints $sdc_func
set_wire_rc -clock -layer $clock_layer

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set build_report {}
dict for {port settings} $tree_settings {
  if {[dict get $settings regional]} {
    lappend build_report {*}[build_region_tree $port $settings]
  } else {
    lappend build_report {*}[build_clock_tree $port $settings]
  }
}
set regional_ports [dict keys [dict filter $tree_settings script {port settings} {dict get $settings regional}]]
set branch_ports   [dict keys [dict filter $tree_settings script {port settings} {expr {![dict get $settings regional]}}]]

# New cells join the supplies before legalization
global_connect
detailed_placement
check_placement
step_done "trees built"

# ----------------------------------------------------------------------------
# Region balance
# ----------------------------------------------------------------------------

# The regions lie about 30 to 155 um from the centre (C6's placement), so
# the feed buffers are sized until the regions' latest registers meet
# (balance_region_feeds); the sizes are chosen once more on the global
# route below (correct_region_feeds). Run C6's tree on the same placement
# arrived 88 ps apart at its first-level branches.
set_route_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints $sdc_func
set region_report {}
foreach port $regional_ports {
  lappend region_report "clock $port"
  foreach line [balance_region_feeds $port $feed_cells $region_tolerance $feed_slew] {
    lappend region_report "  $line"
  }
}
global_connect
detailed_placement
check_placement
step_done "regions balanced"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The first-level branches of a tree reach from the centre to the far ends
# of the die, and those of a small group of registers stay near it, so
# the near branches take pad buffers until they are within the tolerance
# of the latest one
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints $sdc_func
set balance_report {}
foreach port $branch_ports {
  lappend balance_report "clock $port"
  foreach line [balance_clock_branches $port $pad_cell $balance_tolerance $balance_rounds] {
    lappend balance_report "  $line"
  }
}
check_placement

# ----------------------------------------------------------------------------
# Early clock of late port registers
# ----------------------------------------------------------------------------

# Run R6 clocked the pass-through output stage (u_passthru.east_q), in the
# south-east corner of the macro band, up to 64 ps after the mean of the
# port registers at SS, and 179 of 1,581 port registers were over sign-off's
# 55.6 ps. The functional constraints, as sign-off reads them, decide which
# registers are port registers; their leaves are judged on the legalized
# tree with placement parasitics.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
set port_report {}
set index 0
foreach entry [late_port_leaves $port_late] {
  lassign $entry name iterms leaf_offset
  set buffer [lindex [regroup_clock_loads [$block findNet $name] $iterms $regroup_buffer clkbuf_port_$index 2] end]
  if {$buffer eq ""} {
    lappend port_report [format "%-44s %3d port registers %+.1f ps from the mean, fewer than two buffer levels above: left" \
      $name [llength $iterms] $leaf_offset]
    continue
  }
  lappend port_report [format "%-44s %3d port registers %+.1f ps from the mean, to %s" \
    $name [llength $iterms] $leaf_offset [$buffer getName]]
  incr index
}
global_connect
detailed_placement
check_placement

# Clock buffers that the steps above left with no load: in run R11c, 30
# leaf buffers (BUFx12) whose registers had all been regrouped
set unloaded_report [remove_unloaded_clock_buffers $block]
step_done "balance and port registers on placement estimates"

# ----------------------------------------------------------------------------
# The tree on its global route
# ----------------------------------------------------------------------------

set_route_layers
global_route -allow_congestion
set split_report {}
for {set round 1} {$round <= $split_rounds} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set lines [split_slow_tree_nets [dict keys $tree_settings] $split_slew $split_halo $round]
  if {[llength $lines] > 0} {
    global_connect
    detailed_placement
  }
  global_route -end_incremental
  lappend split_report "round $round: [llength $lines] buffers cloned"
  foreach line $lines {
    lappend split_report "  $line"
  }
  if {[llength $lines] == 0} {
    break
  }
}
set route_region_report {}
foreach port $regional_ports {
  lappend route_region_report "clock $port"
  foreach line [correct_region_feeds $port $region_tolerance] {
    lappend route_region_report "  $line"
  }
}
set grt_balance_report {}
foreach port $branch_ports {
  lappend grt_balance_report "clock $port, first-level branches"
  foreach line [balance_clock_branches $port $pad_cell $balance_tolerance $balance_rounds global_routing] {
    lappend grt_balance_report "  $line"
  }
  lappend grt_balance_report "clock $port, second-level branches"
  foreach line [balance_clock_branches $port $pad_cell $balance_tolerance $balance_rounds global_routing 2 $::balance_target] {
    lappend grt_balance_report "  $line"
  }
}
check_placement
estimate_parasitics -global_routing
set grt_tree_report [clock_tree_report]
set grt_region_report {}
foreach port $regional_ports {
  lappend grt_region_report "clock $port"
  foreach line [region_arrival_report $port] {
    lappend grt_region_report "  $line"
  }
}
step_done "clones and balance on the global route"

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# The tree is final here. Its global route is left behind, since the clock
# tree stage's repair below judges placement estimates.
set scan_report [reorder_scan_chains]
step_done "scan chains stitched again"

# The tree's cells stay where they are legalized now. Hold buffers crowd the
# pass-through columns, and later legalization moved leaf buffers there far
# enough to add 150 ps to their branches.
set clock_cells [clock_cells $block]
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, so the constraints are
# read again now that the tree exists. The reference register is chosen from
# the arrivals at that moment, so the parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints $sdc_func

set tree_report [clock_tree_report]

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------

# SLVT is left to this repair, within its share of the cells
set_slvt_allowed 1

repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
step_done "repair"

# Hold is left to the routing stage, which repairs it once on the
# global route of the tree. Run C4 added 6,848 hold cells here on
# placement estimates, and 5,142 of them still had spare delay of their
# own on its extraction.

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/6_cts.rpt w]
puts $report "Clock trees"
foreach line $build_report {
  puts $report "  $line"
}
puts $report "clock tree cells fixed in place  [llength $clock_cells]"
puts $report ""
puts $report "Region balance (feed buffer sizes, SS, placement parasitics)"
foreach line $region_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Branch balance (latest register of each first-level branch, SS, placement parasitics)"
foreach line $balance_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Scan chains stitched again by clock leaf"
foreach line $scan_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Tree buffers cloned (nets over $split_slew ps of slew at SS on the global route)"
foreach line $split_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Region balance corrected on the global route (feed buffer sizes, SS)"
foreach line $route_region_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Branch balance on the global route (latest register of each first-level branch, SS)"
foreach line $grt_balance_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Clock tree on the global route, before repair"
puts $report $grt_tree_report
puts $report "Regions on the global route, before repair (registers' clock arrival at SS)"
foreach line $grt_region_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Port registers clocked one buffer early (leaves over $port_late ps after sign-off's mean, estimated)"
foreach line $port_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Clock buffers without a load, removed: [llength $unloaded_report]"
foreach line $unloaded_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Clock tree before repair"
puts $report $tree_report
puts $report "Clock tree after repair"
puts $report [clock_tree_report]
puts $report [timing_summary "After repair, placement parasitics"]
puts $report [gate_enable_report]
puts $report [cell_summary]
puts $report ""
puts $report "Step times (from the stage's start)"
foreach line $::step_times {
  puts $report "  $line"
}
close $report
puts [exec cat $build_dir/reports/6_cts.rpt]

report_clock_skew -setup
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

check_slvt_share $slvt_ceiling $build_dir/6_cts_failed.odb
write_db $build_dir/6_cts.odb
