# ============================================================================
# eco.tcl
# Timing and clock slew ECO on the finished database
# ============================================================================

source flow/settings.tcl
source flow/backend_util.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set sdc_func       [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/sav_func.sdc"}]
set sdc_shift      [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/sav_shift.sdc"}]
set input_db       [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/final.odb"}]
set output_db      $build_dir/eco.odb

# Sign-off's extracted parasitics, one SPEF for each corner, when ECO_SPEF_DIR
# names the parasitics folder of a sign-off run of this same database; else
# the routing stage's own extraction, whose wires the finish stage leaves as
# they are. No default folder is read, since one left by a run of another
# database would judge the wrong wires.
set spef_dir       [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "$build_dir/no_signoff_spef"}]
set route_spef     $build_dir/7_route.spef
set signoff_corners {slow SS fast FF}

set hold_margin    10
set slvt_ceiling   0.25
set route_threads  [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# Clock nets are split where an input pin passes this slew in ps at the slow
# corner, 70 ps inside the Liberty limit of 320 ps
set clock_slew_ceiling  250
set clock_buffer        BUFx12_ASAP7_75t_L
set clock_layer         M5

file mkdir $build_dir/reports

read_db $input_db
source flow/platform.tcl

set block [ord::get_db_block]

set_route_layers

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction here would drop the router's patches from the wires that the
# ECO route keeps, so the parasitics come from files
set spef_files {}
foreach name [sta::scenes] {
  lappend spef_files $name $spef_dir/[dict get $signoff_corners $name].spef
}
set from_signoff 1
foreach {corner path} $spef_files {
  if {![file exists $path]} {
    set from_signoff 0
  }
}
if {$from_signoff} {
  set parasitics_note "sign-off SPEF from $spef_dir"
} elseif {[file exists $route_spef]} {
  set spef_files {}
  foreach name [sta::scenes] {
    lappend spef_files $name $route_spef
  }
  set parasitics_note "routing stage SPEF, no sign-off SPEF in $spef_dir"
} else {
  utl::error FLW 71 "No SPEF in $spef_dir and no $route_spef to judge the ECO on."
}

# ----------------------------------------------------------------------------
# Timing and clock slew before the ECO
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/eco.rpt w]
fconfigure $report -buffering line
puts $report "input                  $input_db"

# The constraints' reference register is chosen from the arrivals at read
# time, so they follow the parasitics
load_mode $sdc_shift $spef_files
set shift_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts $report [timing_summary "Shift mode before the ECO ($parasitics_note)"]

load_mode $sdc_func $spef_files
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_slack  [expr {1e12 * [sta::worst_slack_cmd min]}]
puts $report [timing_summary "Functional mode before the ECO ($parasitics_note)"]

set slow_clocks [slow_clock_nets $block $clock_slew_ceiling]
puts $report "clock nets over $clock_slew_ceiling ps  [llength $slow_clocks]"
foreach entry $slow_clocks {
  lassign $entry net far worst
  puts $report [format "  %-52s %3d pins, worst %.1f ps" [$net getName] [llength $far] $worst]
}

# ----------------------------------------------------------------------------
# No failing endpoint: the database passes unchanged
# ----------------------------------------------------------------------------

if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $shift_hold >= 0.0 && [llength $slow_clocks] == 0} {
  puts $report "no failing endpoint, no change"
  close $report
  puts [exec cat $build_dir/reports/eco.rpt]
  write_db $output_db
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Master and place of every instance, and the pins of every net, before
# the repair
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_pins [net_pins $block]

remove_fillers

# The router must hold a global route before the repair: with none, the
# first pin swap or buffer stopped the tool (a crash in the router's
# dirty-net callback). The routed wires stay as they are.
global_route -congestion_report_file $build_dir/reports/eco_congestion_before.rpt
global_route -start_incremental

# Changed nets are estimated from their placement, on M5 for clock nets as
# in the clock tree stage, while every other net keeps its extracted wires
est::set_parasitics_src placement
set_wire_rc -clock -layer $clock_layer

# Clock slew
set clock_buffers {}
foreach entry $slow_clocks {
  lassign $entry net far worst
  lassign [split_clock_net $net $far $clock_buffer] names arrival_before arrival_after
  lappend clock_buffers {*}$names
  puts $report [format "split %-52s %d buffers, far pins' arrival %.1f ps, was %.1f ps" \
    [$net getName] [llength $names] $arrival_after $arrival_before]
}
if {[llength $slow_clocks] > 0} {
  puts $report [timing_summary "Functional mode after the clock splits (estimated)"]
}

# Functional repair. Buffer removal is left out, because the router then
# merges the two nets' global routes, and it stopped with GRT-0703 where
# they did not meet at the removed buffer.
set_slvt_allowed 1
if {[sta::worst_slack_cmd max] < 0.0} {
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
}
set_hold_cells_allowed 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share -verbose
set_hold_cells_allowed 0

load_mode $sdc_func $spef_files [changed_nets $block $start_pins]
set func_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set func_hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
puts $report [timing_summary "Functional mode after its repair (estimated)"]

# Shift repair. OpenROAD's hold repair counts removal checks at the
# asynchronous clear pins, where shift mode times the reset ports.
load_mode $sdc_shift $spef_files [changed_nets $block $start_pins]
set_hold_cells_allowed 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share -verbose
set_hold_cells_allowed 0
puts $report [timing_summary "Shift mode after its repair (estimated)"]

# The shift repair sees only shift mode's setup checks, so the functional
# mode is timed again
load_mode $sdc_func $spef_files [changed_nets $block $start_pins]
set checked_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set checked_hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
puts $report [timing_summary "Functional mode after the shift repair (estimated)"]
if {$checked_setup < min($func_setup, 0.0) || $checked_hold < min($func_hold, 0.0)} {
  write_db $build_dir/eco_failed.odb
  utl::error FLW 72 [format "The shift repair took functional setup to %.1f ps and hold to %.1f ps, from %.1f and %.1f; database kept as %s." \
    $checked_setup $checked_hold $func_setup $func_hold $build_dir/eco_failed.odb]
}

check_slvt_share $slvt_ceiling $build_dir/eco_failed.odb

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] && [lindex [dict get $start_state $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# New clock buffers stay where they are now, as the tree's own do
foreach name $clock_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}
check_placement

# Wires of every net whose pins changed, or that reaches a new, resized or
# moved cell, are routed again
set touched [dict create]
foreach net [changed_nets $block $start_pins] {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] && [dict get $start_state $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Guides for the changed nets; nets that keep their wires are left as they
# are by the detailed router
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231). That net's wires are destroyed and the route is run
# again, up to five times. A whole new route is no way out: on this design
# it came out clean, but 46 ps worse in setup and 66 ps worse in hold, with
# five clock nets over the slew ceiling.
set_thread_count $route_threads
set route_tries 0
while {1} {
  incr route_tries
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set iterm NULL
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
    set iterm [$block findITerm $pin_name]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $route_tries == 5} {
    write_db $build_dir/eco_failed.odb
    error $message
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched [$net getName] $net
}

set violations [route_violations $build_dir/reports/eco_route_drc.rpt]

# ----------------------------------------------------------------------------
# Fill, supplies and database
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement
global_connect

if {$violations > 0} {
  write_db $build_dir/eco_failed.odb
  utl::error FLW 70 "The ECO route left $violations DRC violations; see $build_dir/reports/eco_route_drc.rpt."
}
write_db $output_db

extract_all_corners $build_dir/eco.spef
set eco_spef_files {}
foreach name [sta::scenes] {
  lappend eco_spef_files $name $build_dir/eco.spef
}

puts $report "cells added or resized  [llength $changed]"
puts $report "nets rerouted           [dict size $touched]"
puts $report "detailed routing runs   $route_tries"
puts $report "router DRC violations   $violations"

load_mode $sdc_shift $eco_spef_files
puts $report [timing_summary "Shift mode after the ECO (extracted)"]

load_mode $sdc_func $eco_spef_files
puts $report [timing_summary "Functional mode after the ECO (extracted)"]

set slow_clocks [slow_clock_nets $block $clock_slew_ceiling]
puts $report "clock nets over $clock_slew_ceiling ps  [llength $slow_clocks]"
foreach entry $slow_clocks {
  lassign $entry net far worst
  puts $report [format "  %-52s %3d pins, worst %.1f ps" [$net getName] [llength $far] $worst]
}
close $report
puts [exec cat $build_dir/reports/eco.rpt]
