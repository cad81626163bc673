# ============================================================================
# finish.tcl
# Fill, supplies, final database, DEF and netlist
# ============================================================================

source flow/settings.tcl
source flow/backend_util.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The routed database by default; the ECO stage finishes its own
set input_db     [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$build_dir/7_route.odb"}]
set output_stem  [expr {[info exists ::env(FINISH_OUTPUT)] ? $::env(FINISH_OUTPUT) : "$build_dir/final"}]

file mkdir $build_dir/reports

read_db $input_db
source flow/platform.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
check_placement

# Every site of every row is taken by a cell, or lies under a macro
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken_by_y [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    dict for {y spans} $rows_by_y {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken_by_y $y [list [$box xMin] [$box xMax]]
      }
    }
  } elseif {[dict exists $rows_by_y [$box yMin]]} {
    dict lappend taken_by_y [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set open_rows 0
set open_length 0
dict for {y spans} $rows_by_y {
  set covered {}
  if {[dict exists $taken_by_y $y]} {
    set covered [lsort -integer -index 0 [dict get $taken_by_y $y]]
  }
  foreach span $spans {
    lassign $span row_low row_high
    set reach $row_low
    set gap   0
    foreach piece $covered {
      lassign $piece low high
      if {$high <= $reach || $low >= $row_high} {
        continue
      }
      if {$low > $reach} {
        incr gap [expr {$low - $reach}]
      }
      set reach [expr {max($reach, $high)}]
    }
    if {$reach < $row_high} {
      incr gap [expr {$row_high - $reach}]
    }
    if {$gap > 0} {
      incr open_rows
      incr open_length $gap
    }
  }
}
if {$open_rows > 0} {
  utl::error FLW 60 [format "%d rows keep %.2f um of unfilled sites after filler placement." \
    $open_rows [expr {double($open_length) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Clock, repair and fill cells all join the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 61 "$unconnected supply pins are on no net after global_connect."
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------


write_db      $output_stem.odb
write_def     $output_stem.def
write_verilog -remove_cells [physical_master_names] $output_stem.v

set report [open $build_dir/reports/[file tail $output_stem].rpt w]
puts $report "input                  $input_db"
puts $report "rows left unfilled     $open_rows"
puts $report "supply pins on no net  $unconnected"
puts $report [cell_summary]
close $report
puts [exec cat $build_dir/reports/[file tail $output_stem].rpt]
