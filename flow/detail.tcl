# ============================================================================
# detail.tcl
# Repair at the slow corner and detailed placement
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set sdc_file        [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/sav_func.sdc"}]
set slvt_share_max  0.25
set setup_margin    0.0
set worst_paths     10

# Ports that the constraints hold by case analysis in every mode. Port
# buffering and electrical repair leave such nets alone, so both run with the
# case lifted, and the functional value is set again after them.
set held_ports      {scan_en test_mode}
set held_value      0

# Endpoint groups reported apart: the policer's S4 refill and S5 bucket
# registers of design-review item DR-11
set path_groups {
  policer_s4  *u_policer.refill_s4_q*
  policer_s5  *u_policer.*_s5_q*
}

file mkdir $build_dir/reports

read_db $build_dir/4_place.odb
source flow/platform.tcl
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

unset_case_analysis [get_ports $held_ports]
buffer_ports -inputs -outputs

# The pass-through bus's port buffers join their stage's fence, so that the
# legalizer keeps them beside the stage flops instead of outside the strip
foreach {fence pattern} [list pass_west $pass_in_pattern pass_east $pass_out_pattern] {
  set group [$block findGroup $fence]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getGroup] eq "NULL"} {
        $group addInst [$iterm getInst]
      }
    }
  }
}

repair_design
set_case_analysis $held_value [get_ports $held_ports]

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------

# SLVT is allowed here only, and its share is checked below. Lifting it
# lifts the narrow SLVT cells too, so the other limits are set again.
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# Repair buffers need their supplies
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area  0.0
set cells      0
set slvt       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match $slvt_cells [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / $cells}]

# Slack from the timer is in seconds
set report [open $build_dir/reports/5_detail.rpt w]
puts $report [format "utilization      %.1f %%" [expr {100.0 * $used_area / $core_area}]]
puts $report [format "cells            %d without taps and macros" $cells]
puts $report [format "slvt cells       %d, %.1f %% of cells" $slvt [expr {100.0 * $slvt_share}]]
puts $report [format "setup wns        %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "setup tns        %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "slew, cap, fanout violations  %d, %d, %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $report ""
puts $report [format "%-9s %-7s %-60s %s" slack stages startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $worst_paths -sort_by_slack] {
  set path   [$path_end path]
  set stages 0
  foreach pin [$path pins] {
    if {[$pin is_driver]} {
      incr stages
    }
  }
  puts $report [format "%-9.1f %-7d %-60s %s" [expr {1e12 * [$path_end slack]}] $stages \
    [get_full_name [[$path start_path] pin]] [get_full_name [$path_end pin]]]
}
puts $report ""
foreach {group pattern} $path_groups {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts $report [format "%-12s no registers match %s" $group $pattern]
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to $cells -group_path_count 1] 0]
  puts $report [format "%-12s %-9.1f %-60s %s" $group [expr {1e12 * [$path_end slack]}] \
    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}
close $report
puts [exec cat $build_dir/reports/5_detail.rpt]

report_checks -path_delay max -scenes slow -group_path_count $worst_paths -format end -digits 1 \
  > $build_dir/reports/5_detail_worst.rpt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 \
  >> $build_dir/reports/5_detail_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/5_detail_electrical.rpt

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

set failures {}
if {$slvt_share > $slvt_share_max} {
  lappend failures [format "SLVT cells are %.1f %% of cells, above %.0f %%" \
    [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_share_max}]]
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins on no net"
}

if {[llength $failures] > 0} {
  write_db $build_dir/5_detail_failed.odb
  utl::error FLW 40 "[join $failures {; }]. Database kept as 5_detail_failed.odb."
}

write_db $build_dir/5_detail.odb
