# ============================================================================
# eco.tcl
# Timing ECO round on the finished database
# ============================================================================

source flow/settings.tcl
source flow/backend_util.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set sdc_func       [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/sav_func.sdc"}]
set input_db       [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/final.odb"}]
set output_db      $build_dir/eco.odb

# Sign-off's extracted parasitics, one SPEF for each corner, when a sign-off
# run has written them; else the routing stage's own extraction, whose wires
# the finish stage leaves as they are
set spef_dir       [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "build/signoff/sav/parasitics"}]
set route_spef     $build_dir/7_route.spef
set signoff_corners {slow SS fast FF}

set hold_margin    10
set slvt_ceiling   0.25
set route_threads  [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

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
foreach {corner path} $spef_files {
  read_spef -corner $corner $path
}

# The constraints' reference register is chosen from the arrivals at read
# time, so they follow the parasitics
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable_port]

set before [timing_summary "Before the ECO ($parasitics_note)"]
puts $before

set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_slack  [expr {1e12 * [sta::worst_slack_cmd min]}]

# ----------------------------------------------------------------------------
# No failing endpoint: the database passes unchanged
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/eco.rpt w]
puts $report "input                  $input_db"
puts $report $before

if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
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

set_slvt_allowed 1
if {$setup_slack < 0.0} {
  repair_timing -setup -repair_tns 100 -verbose
}
set_hold_cells_allowed 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share -verbose
set_hold_cells_allowed 0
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
check_placement

# Wires of every net whose pins changed, or that reaches a new, resized or
# moved cell, are routed again
set touched [dict create]
dict for {name pins} [net_pins $block] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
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
# point (DRT-1231), and on another pin after those nets are rerouted. The
# second try destroys every signal wire and routes all nets again on the
# kept guides.
set_thread_count $route_threads
set full_reroute 0
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![string match *DRT-1231* $log]} {
    error $message
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set full_reroute 1
  detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1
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
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable_port]
set after [timing_summary "After the ECO (extracted)"]
puts $report "cells added or resized  [llength $changed]"
puts $report "nets rerouted           [dict size $touched]"
puts $report "full reroute after DRT-1231  $full_reroute"
puts $report "router DRC violations   $violations"
puts $report $after
close $report
puts [exec cat $build_dir/reports/eco.rpt]
