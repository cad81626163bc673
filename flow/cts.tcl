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

# Reach of a leaf net's and of a branch net's driver in um, and the radius
# of a group of far loads that one new buffer takes over
# Reach and spread in um of a branch buffer that moves to its loads' side
# of a macro (move_branch_drivers)
set branch_move_reach  30
set branch_move_spread 35

# Reach and spread in um of a register-tree branch buffer that moves to its
# loads where every one of them is beyond the reach (move_lone_branch_drivers)
set lone_reach  50
set lone_spread 35

set leaf_reach      20
set branch_reach    50
set leaf_radius     12
set branch_radius   30
set regroup_buffer  BUFx12_ASAP7_75t_L

# Launch registers clocked early (useful skew), with the number of buffers
# that they skip: the profile select's registers in the forwarding stage.
# Run R6 read, at SS, setup slack into and out of them of +93 and -42 ps
# (policer_macro_q), +143 and -19 ps (policer_prior_q), +122 and +2 ps
# (policer_evict_q), with policer_window_q one buffer early. Run R7, with
# all four one buffer early, read +81 and -32 ps (policer_window_q), +91
# and -15 ps (policer_macro_q), +117 and -13 ps (policer_prior_q).
#
# The register access flag u_reg_xfer.access_q, which enables the writes of
# the rate profiles: on R11c's global route before repair, 841 of the 1,109
# failing endpoints ran from it into u_regs.g_profile (-41.3 ns of the
# -49.4 ns TNS), with its clock 146 ps after the capture registers' (its
# branch buffer clkbuf_3_5_0_clk_regs stands by the south-east port
# registers). Its paths in had +634 ps of setup once routed, and its
# shortest paths out +29 ps of hold at FF, which the routing stage repairs.
set early_clock_registers {
  u_pipeline.u_forward.policer_window_q*  2
  u_pipeline.u_forward.policer_macro_q*   2
  u_pipeline.u_forward.policer_prior_q*   1
  u_pipeline.u_forward.policer_evict_q*   1
  u_reg_xfer.access_q*                    2
}

# Capture registers clocked late, with the number of buffers added: the
# compare stage's reason register, which run R7 read at -72 ps of setup
# slack into it and +99 ps out of it at SS, with +36 ps of hold into it at
# FF (its worst path starts at the issue stage's gated clock, 40 ps after
# its own)
set late_clock_registers {
  u_pipeline.u_compare.reason_q*  2
}

# Port registers of a leaf whose estimated clock latency at SS is more than
# this many ps after sign-off's mean (the mean over all of the clock's
# registers, port_register_offsets) are clocked one buffer early. Sign-off
# holds each port register within 55.6 ps of that mean; one buffer level
# is about 45 ps at SS.
set port_late       25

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

# The scan enable and test_mode are left free in the flow, so that their
# nets are buffered and the shift paths get hold repair; sign-off holds them
# in each mode (read_flow_constraints)
read_flow_constraints $sdc_func
set_wire_rc -clock -layer $clock_layer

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

# ----------------------------------------------------------------------------
# Branch buffers across a macro from their loads
# ----------------------------------------------------------------------------

# Judged on the legalized tree, since legalization is what moves a branch
# point off a macro to its far side (move_branch_drivers)
set branch_report [move_branch_drivers $block $branch_move_reach $branch_move_spread]
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Far loads of the tree's nets
# ----------------------------------------------------------------------------

# The tree builder balances its nets on placement estimates, but a branch
# point that it draws among the macros is legalized into a channel up to
# 150 um from the loads of its net, and a leaf buffer can end across a
# macro from some of its registers, so the reach is judged on the legalized
# tree. Run R3 extracted such nets at up to 379 ps of slew at the slow
# corner, and clocked the pass-through output stage 100 ps after the other
# port registers. Each group of loads beyond the reach moves to a new buffer
# at the group's centre. On a leaf net it is fed from the net above, beside
# the leaf buffer in the tree, so its registers pass as many buffers as
# before. On a branch net a second new buffer beside the driver, fed from
# the same net as the driver, feeds it, so that the group's long wire has a
# driver and one load of its own; that group passes one buffer more.
# Two variants were tried on placement run P6 and dropped. New branch
# buffers at the groups, fed from the net above, moved every long wire onto
# the nets above, and the latency estimate of the window rows rose from 569
# to 710 ps at SS. The pair fed two levels up, to keep the depth, lengthened
# the nets two levels up: the compare stage's registers were clocked 45 ps
# later, and a group moved off the clock port's repair buffer net hung the
# tree's root buffer on the port through the new pair. Routed (run R4), hold
# repair then put 375 ps of delay cells on the compare stage's worst setup
# path, and setup ended at -415 ps. Only the tree builder's own nets and buffers
# (clknet_*, clkbuf_*) take part.
set regroup_report {}
set index 0
foreach entry [far_clock_loads $block $leaf_reach $branch_reach $leaf_radius $branch_radius] {
  lassign $entry net leaf groups
  set name [$net getName]

  # Where every load is far, the nearest group stays with the driver, and a
  # leaf buffer moves to that group's centre: run R3's ring_clk leaves were
  # legalized into the channel west of a macro, 30 um from all their
  # registers, and extracted at up to 158 ps of clock-pin slew at TT
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      incr loads
    }
  }
  set moving 0
  foreach group $groups {
    incr moving [llength $group]
  }
  if {$moving == $loads} {
    set kept   [lindex $groups end]
    set groups [lrange $groups 0 end-1]
    if {$leaf} {
      set x 0
      set y 0
      foreach iterm $kept {
        lassign [iterm_center $iterm] px py
        incr x $px
        incr y $py
      }
      set driver [[$net getFirstOutput] getInst]
      $driver setPlacementStatus PLACED
      $driver setLocation [expr {$x / [llength $kept]}] [expr {$y / [llength $kept]}]
      lappend regroup_report [format "%-60s %3d loads, driver %s moved to them" $name [llength $kept] [$driver getName]]
    }
  }
  foreach group $groups {
    if {$leaf} {
      set buffers [regroup_clock_loads $net $group $regroup_buffer clkbuf_regroup_$index 1]
    } else {
      set buffers [regroup_clock_loads $net $group $regroup_buffer clkbuf_regroup_$index 1 1]
    }
    if {[llength $buffers] > 0} {
      set names {}
      foreach buffer $buffers {
        lappend names [$buffer getName]
      }
      lappend regroup_report [format "%-60s %3d loads to %s" $name [llength $group] [join $names " and "]]
      incr index
    }
  }
}

# ----------------------------------------------------------------------------
# Early and late clocks (useful skew)
# ----------------------------------------------------------------------------

# Run R3 missed setup by 24.9 ps at SS on the profile select, from the
# forwarding stage's one-hot window select through the profile multiplexer
# into the policer's S3 rate and elapsed-time registers, with 59 ps of setup
# slack into the select registers themselves. Their clock pins move to a new
# buffer fed from the tree one level above the buffers that they skip.
set early_report {}
set index 0
foreach {pattern skipped} $early_clock_registers {
  set by_net [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict lappend by_net [[$clock_pin getNet] getName] $clock_pin
    }
  }
  if {[dict size $by_net] == 0} {
    utl::error FLW 43 "No register matches the early clock pattern $pattern."
  }
  dict for {name pins} $by_net {
    set buffer [lindex [regroup_clock_loads [$block findNet $name] $pins $regroup_buffer clkbuf_early_$index [expr {$skipped + 1}]] end]
    if {$buffer eq ""} {
      utl::error FLW 44 "Leaf net $name of $pattern has fewer than [expr {$skipped + 1}] buffer levels above it."
    }
    lappend early_report [format "%-44s %3d registers of %s, %d buffer(s) early, to %s" $name [llength $pins] $pattern $skipped [$buffer getName]]
    incr index
  }
}

# The late registers' clock pins move to a chain of new buffers fed from
# their own leaf net: one beside the leaf buffer for two, and one at the
# registers' centre
set late_report {}
set index 0
foreach {pattern added} $late_clock_registers {
  set by_net [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict lappend by_net [[$clock_pin getNet] getName] $clock_pin
    }
  }
  if {[dict size $by_net] == 0} {
    utl::error FLW 45 "No register matches the late clock pattern $pattern."
  }
  if {$added < 1 || $added > 2} {
    utl::error FLW 46 "A late clock adds one or two buffers, not $added ($pattern)."
  }
  dict for {name pins} $by_net {
    set buffers [regroup_clock_loads [$block findNet $name] $pins $regroup_buffer clkbuf_late_$index 0 [expr {$added == 2}]]
    lappend late_report [format "%-44s %3d registers of %s, %d buffer(s) late, to %s" $name [llength $pins] $pattern $added [[lindex $buffers end] getName]]
    incr index
  }
}

global_connect
detailed_placement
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

# ----------------------------------------------------------------------------
# Branch buffers apart from all their loads
# ----------------------------------------------------------------------------

# Judged after the early port leaves are hung on the tree, which gives the
# nets two levels above them their loads (move_lone_branch_drivers)
set lone_report [move_lone_branch_drivers $block $lone_reach $lone_spread]
detailed_placement
check_placement

# Clock buffers that the steps above left with no load: in run R11c, 30
# leaf buffers (BUFx12) whose registers had all been regrouped
set unloaded_report [remove_unloaded_clock_buffers $block]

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
puts $report "Branch buffers moved to their loads' side of a macro"
foreach line $branch_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Far loads moved to new buffers"
foreach line $regroup_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Registers clocked early"
foreach line $early_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Registers clocked late"
foreach line $late_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Port registers clocked one buffer early (leaves over $port_late ps after sign-off's mean, estimated)"
foreach line $port_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Branch buffers moved to loads that all lie beyond $lone_reach um"
foreach line $lone_report {
  puts $report "  $line"
}
puts $report ""
puts $report "Clock buffers without a load, removed: [llength $unloaded_report]"
foreach line $unloaded_report {
  puts $report "  $line"
}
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
