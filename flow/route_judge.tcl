# ============================================================================
# route_judge.tcl
# The router's DRC markers of a routed database, checked in a session of
# their own and compared with those of the step's input
# ============================================================================

# After a detailed route that stopped on a pin without access point
# (DRT-1231), a second detailed_route in the same session carries the
# stopped route's marker count through all its iterations: in run C10 the
# insertion step ended at 71 markers and the ECO stage at 584, the counts
# at the stop, while the router check of sign-off found no marker on either
# database (run C10's record, sections 2.2 and 2.3). The wires of that
# second route are sound; only its count is stale. A step whose route
# stopped once is therefore judged on the router's own DRC check
# (drt::check_drc) of its written database, run in a new OpenROAD session.
#
# That check reads every shape of the block and finds markers that the
# routing stage's route never counts: 259 on run C10's signed database
# (Corner Spacing, Metal Spacing and two end-of-line rules), all of them
# on its input as well. A step is therefore judged on the markers that its
# input's check does not have (the same rule, nets and box). On C10, the
# insertion step's kept database had none, and the ECO stage's had 9
# (end-of-line and spacing rules on M3 at two existing OA33 pins that two
# rerouted register outputs reach), which sign-off's routing and DRC checks
# passed. The data nets of new markers are routed again for a few rounds;
# new markers that are left after them do not stop the step, since the
# check counts kinds of marker that sign-off passes, and the step's report
# names them for sign-off's routing and DRC checks to judge.
#
# Needs route_violations from flow/backend_util.tcl, which the stages that
# source this file source first.

# Runs the check on DB_PATH in a new session with THREADS threads and
# returns the number of markers in REPORT_PATH. A session that fails, or
# that writes no report, stops the step.
proc fresh_route_check {db_path report_path threads} {
  set stem   [file rootname $report_path]
  set script $stem.tcl
  set log    $stem.log
  set channel [open $script w]
  puts $channel "# Written by flow/route_judge.tcl: the router's DRC check of one database"
  puts $channel [list read_db $db_path]
  puts $channel [list set_thread_count $threads]
  puts $channel [list drt::check_drc -output_file $report_path]
  puts $channel [list puts "route_judge: check done"]
  close $channel
  file delete -force $report_path
  set failed [catch {exec [info nameofexecutable] -threads $threads -no_init -no_splash -exit $script >& $log} message]
  set done 0
  if {[file exists $log]} {
    set channel [open $log r]
    set done [regexp -line {^route_judge: check done$} [read $channel]]
    close $channel
  }
  if {$failed || !$done} {
    utl::error FLW 120 "The router check in a session of its own did not finish ($message); see $log."
  }
  if {![file exists $report_path]} {
    # The check writes no file when it finds nothing
    close [open $report_path w]
  }
  return [route_violations $report_path]
}

# Markers of a check report: a dict from {rule, sorted sources, box} to
# the sources
proc marker_keys {path} {
  set markers [dict create]
  set channel [open $path r]
  set rule ""
  set sources {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {[regexp {^violation type:\s*(.*)$} $line -> rule]} {
      set sources {}
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> text]} {
      set sources [lsort $text]
    } elseif {[regexp {^bbox\s*=} $line]} {
      dict set markers [list $rule $sources $line] $sources
    }
  }
  close $channel
  return $markers
}

# Markers of REPORT that START_REPORT does not have, as {count, data nets
# named in them}. Clock, supply and special nets are not returned.
proc new_markers {start_report report} {
  set block [ord::get_db_block]
  set start [marker_keys $start_report]
  set count 0
  set nets  [dict create]
  dict for {key sources} [marker_keys $report] {
    if {[dict exists $start $key]} {
      continue
    }
    incr count
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets $name $net
      }
    }
  }
  return [list $count [dict values $nets]]
}
