# ============================================================================
# cts.tcl
# Clock trees and post-tree timing repair
# ============================================================================

source flow/settings.tcl
source flow/backend_util.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set sdc_func        [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/sav_func.sdc"}]

# Clock wires are planned on M5, which has 19 ohm/um against the 51 that the
# platform's default clock estimate assumes
set clock_layer     M5
set root_buffer     BUFx12_ASAP7_75t_L
set port_buffer     BUFx12_ASAP7_75t_L
set sram_buffer     BUFx12_ASAP7_75t_L
set tree_buffers    {BUFx12_ASAP7_75t_L}

# Leaf clusters are small, because the routed leaves reach the clock pins
# through M2 to M4. Clusters of 12 within 25 um on BUFx8 estimated 53 ps of
# clock-pin slew at SS and gave 127 ps once routed and extracted.
set cluster_size    10
set cluster_reach   15

# Hold margin covers the difference between these estimates and the
# extracted layout, and the few picoseconds that a top level adds
set setup_margin    0
set hold_margin     10
set slvt_ceiling    0.25

file mkdir $build_dir/reports

read_db $build_dir/5_detail.odb
source flow/platform.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer

read_sdc $sdc_func
set_wire_rc -clock -layer $clock_layer

# The scan enable is left free in the flow, so that its net is buffered and
# the shift paths get hold repair; sign-off holds it in each mode
unset_case_analysis [get_ports $scan_enable_port]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# before the registers. They are taken off before the build and joined to
# the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 40 "Macro [$inst getName] has no connected clock pin clk."
  }
  lappend sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------

repair_clock_inverters

# Dummy loads are left out, because the tree builder picks their cell from
# the second corner's Liberty, which has no physical master (CTS-0118)
clock_tree_synthesis \
  -root_buf                     $root_buffer \
  -buf_list                     $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         $cluster_size \
  -sink_clustering_max_diameter $cluster_reach \
  -dont_use_dummy_load \
  -repair_clock_nets

set moved_sinks [move_branch_sinks $block]

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# A buffer at each clock port keeps the port's net short, so that the
# constraints' input driver sees one pin and no long wire to the tree's root.
# It goes in after the tree is built, because the tree builder skips a net
# that a buffer drives (CTS-0105).
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box   [$bterm getBBox]
    set x     [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y     [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer \
      -buffer_cell $port_buffer \
      -net         [get_nets [[$bterm getNet] getName]] \
      -location    [list $x $y] \
      -buffer_name port_buffer_[get_full_name $port]
    foreach iterm [[$bterm getNet] getITerms] {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          [$output getNet] setSigType CLOCK
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM's clock pin (25 fF) gets a buffer of its own beside it. The
# buffer is fed from the parent of the register leaf nearest to the pin, so
# the SRAM is clocked one buffer below the same branch as those registers.
set sram_report {}
set index 0
foreach entry $sram_clocks {
  lassign $entry name net_name
  set inst  [$block findInst $name]
  set iterm [$inst findITerm clk]
  set root  [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 41 "Clock net $net_name of [$inst getName] is gone after the tree was built."
  }
  set pin_box [$iterm getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best      NULL
  set best_dist 0
  foreach leaf [leaf_clock_nets $root] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $dist < $best_dist} {
      set best      $leaf
      set best_dist $dist
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 42 "No register leaf below clock net $net_name found for [$inst getName]."
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent      NULL
  foreach input [$leaf_driver getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  lappend sram_report [format "%-60s %-16s from %-28s beside leaf %s, %.1f um" $name clkbuf_sram_$index \
    [$parent getName] [$best getName] [expr {double($best_dist) / $dbu}]]
  incr index
}

# New cells join the supplies before legalization
global_connect

detailed_placement
check_placement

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
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable_port]

set tree_report [clock_tree_report]

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------

# SLVT is left to this repair, within its share of the cells
set_slvt_allowed 1

repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_hold_cells_allowed 1
repair_timing -hold  -hold_margin  $hold_margin  -max_buffer_percent $hold_buffer_share -verbose
set_hold_cells_allowed 0

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/6_cts.rpt w]
puts $report "register clock pins moved from branch to leaf nets  $moved_sinks"
puts $report "clock tree cells fixed in place                     [llength $clock_cells]"
puts $report ""
puts $report "SRAM clock pins"
foreach line $sram_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Clock tree before repair"
puts $report $tree_report
puts $report "Clock tree after repair"
puts $report [clock_tree_report]
puts $report [timing_summary "After repair, placement parasitics"]
puts $report [cell_summary]
close $report
puts [exec cat $build_dir/reports/6_cts.rpt]

report_clock_skew -setup
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1

check_slvt_share $slvt_ceiling $build_dir/6_cts_failed.odb
write_db $build_dir/6_cts.odb
