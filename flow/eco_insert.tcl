# ============================================================================
# eco_insert.tcl
# Delay cells and buffers after the threshold-swap ECO
# ============================================================================

# The swap ECO (eco.tcl) leaves the misses that only new cells can mend: a
# hold miss whose data path is RVT already, and a slow data net whose driver
# is SLVT already. Run C6 kept hold at -14.1 ps at FF after it, worst from
# u_pipeline.u_forward.session_s3_q[4] to session_s5_q[4]/D (82 ps of clock
# difference against one gate and a hold buffer), and u_passthru.east_q[463]/D
# at 326.8 ps of slew at SS. Here delay cells go on the data side of hold
# paths under the target at FF, slow data nets and data drivers over their
# capacitance limit take a larger driver or a buffer, and only the new and
# resized cells are legalized and their nets routed again. Clock cells and
# clock nets are never changed; the clock pins over their limits are
# reported. With nothing to repair, or where the route does not come out
# clean, the swapped database passes unchanged. On run C7's swapped
# database (trial T10) it put two delay cells on the data side of the two
# endpoints under the target and took hold at FF from -2.4 to +7.5 ps on
# its extraction, with a clean route (back-end run record, section 18.4).
# Setup endpoints under a few ps take larger drives on their worst path:
# C7's last setup miss, -16.9 ps at SS on a path of SLVT cells, went to
# +2.5 ps on the extraction with nine cells resized (trial T11b), and
# sign-off's slack check then found no miss.

source flow/settings.tcl
source flow/backend_util.tcl
source flow/route_judge.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set sdc_func       [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/sav_func.sdc"}]
set sdc_shift      [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/sav_shift.sdc"}]
set route_threads  [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 10}]
set input_db       [expr {[info exists ::env(ECO_INSERT_INPUT)] ? $::env(ECO_INSERT_INPUT) : "$build_dir/eco.odb"}]
set output_db      $build_dir/eco_insert.odb
set output_spef    $build_dir/eco_insert.spef
set failed_db      $build_dir/eco_insert_failed.odb

# Parasitics as the swap ECO reads them: sign-off's SPEF of each corner when
# ECO_SPEF_DIR names a sign-off run of the finished database, else the
# routing stage's extraction, whose wires both ECO steps keep
set spef_dir       [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "$build_dir/no_signoff_spef"}]
set route_spef     $build_dir/7_route.spef
set signoff_corners {slow SS fast FF}

# Hold slack in ps that the extracted layout must keep at FF, and the slack
# that the delay cells of an endpoint under it aim at on placement
# estimates, which leaves room for the routed wires. A delay cell stands
# at an input pin of the path whose setup slack at SS covers the setup
# margin plus about three times the hold shortfall, the ratio of a delay
# cell's delay at SS to that at FF.
set hold_target    6
# Setup slack in ps at SS under which an endpoint's worst path is sized,
# and the slack that the sizing aims at on estimates for the changed nets.
# The aim leaves room for the rerouted wires: the extracted slack of the
# sized endpoint came out 6.7 ps under its estimate in run C8 (+9.0 to
# +2.3 ps) and 17.6 ps under it on run C10's kept database (+7.0 to
# -10.6 ps; run C10's record, section 2.3).
set setup_target   3
set setup_aim      20
# Walks along the worst path, which each walk's sizes may move to another
# path through the endpoint
set setup_passes   4
set hold_aim       10
set setup_margin   20
set delay_ratio    3.0
set delay_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set cells_per_end  4

# Endpoints this many ps above the target are taken too: the rerouted
# nets beside them move untouched paths, and C6's insertion took
# u_pipeline.u_window.g_entry[1].rows_q[426]/D, which it did not touch, from
# +6.0 to +5.9 ps at FF
set hold_guard     1.0
set hold_select    [expr {$hold_target + $hold_guard}]

# Slew in ps at SS above which a data net is repaired (20 ps inside the
# kit's 320 ps limit, as in the swap ECO), and the buffer for such nets,
# the routing stage's long-net buffer
set slew_ceiling   300
set slew_limit     320
set net_buffer     BUFx4f_ASAP7_75t_L
set slvt_ceiling   0.25

# Detailed routing runs at most, each after a pin without access point,
# and the rounds that route the nets of the markers left again
set route_tries    5
set marker_rounds  2

file mkdir $build_dir/reports

read_db $input_db
source flow/platform.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

set spef_files {}
set from_signoff 1
foreach name [sta::scenes] {
  set path $spef_dir/[dict get $signoff_corners $name].spef
  lappend spef_files $name $path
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
  set parasitics_note "routing stage SPEF"
} else {
  utl::error FLW 80 "No SPEF in $spef_dir and no $route_spef to judge the insertion on."
}

# Endpoints under the slack at FF, worst first: {pin name, slack}
proc hold_misses {slack} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max $slack -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

# The flow's constraints on a cleared timer, as load_mode reads a mode
proc load_flow_constraints {sdc spef_files} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  foreach {corner path} $spef_files {
    read_spef -corner $corner $path
  }
  set ::clock_tree_built 1
  read_flow_constraints $sdc
}

set report [open $build_dir/reports/eco_insert.rpt w]
fconfigure $report -buffering line
puts $report "input                  $input_db"

# Each mode alone, with the scan enable free as in the earlier stages, for
# its hold misses at FF; the changes are then made on the flow's
# constraints. The shift mode's port budgets differ: run C6 read
# u_passthru.west_q[374]/D at -8.6 ps in the flow's constraints and at
# -11.9 ps in shift mode, and west_q[277]/D at +6.9 and +3.6 ps.
set mode_worst [dict create]
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
  load_mode $sdc $spef_files
  puts $report [timing_summary "Mode $mode before the insertion ($parasitics_note)"]
  foreach entry [hold_misses $hold_select] {
    lassign $entry end slack
    if {![dict exists $mode_worst $end] || $slack < [dict get $mode_worst $end]} {
      dict set mode_worst $end $slack
    }
  }
}
load_flow_constraints $sdc_func $spef_files
puts $report [timing_summary "Flow constraints before the insertion ($parasitics_note)"]
set setup_before [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_before  [expr {1e12 * [sta::worst_slack_cmd min]}]

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

set clock_cell_names [dict create]
foreach inst [clock_cells $block] {
  dict set clock_cell_names [$inst getName] 1
}

# A net of the clock tree: typed CLOCK, or driven by a clock buffer or gate
proc is_clock_net {net} {
  global clock_cell_names
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [dict exists $clock_cell_names [[$driver getInst] getName]]}]
}

# Input pins over the slew in ps at SS: {pin name, slew}
proc slow_pins {ceiling} {
  set pins {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $ceiling} {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  return $pins
}

# Pins over their capacitance limit, from the timer's own check:
# {pin name, limit, capacitance}
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit cap slack]} {
      lappend pins [list $name $limit $cap]
    }
  }
  return $pins
}

proc pin_net {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Data nets to repair by the timer's name, each with the reason; clock pins
# are listed. The timer's names are used for its commands, since the
# database's names carry escaped brackets.
set slow_nets    [dict create]
set clock_misses {}
foreach entry [slow_pins $slew_ceiling] {
  lassign $entry name slew
  set net [pin_net $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[is_clock_net $net]} {
    lappend clock_misses [format "slew %-52s %6.1f ps at SS%s" $name $slew [expr {$slew > $slew_limit ? ", over the limit" : ""}]]
  } else {
    dict lappend slow_nets [get_full_name [get_nets -of_objects [get_pins $name]]] [format "slew %.1f ps at %s" $slew $name]
  }
}
foreach entry [capacitance_violators] {
  lassign $entry name limit cap
  set net [pin_net $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[is_clock_net $net]} {
    lappend clock_misses [format "capacitance %-45s %6.1f fF, limit %.1f fF" $name $cap $limit]
  } else {
    dict lappend slow_nets [get_full_name [get_nets -of_objects [get_pins $name]]] [format "capacitance %.1f fF, limit %.1f fF at %s" $cap $limit $name]
  }
}

# Endpoints under the target and its guard in the flow's constraints or in
# either mode: {pin name, worst slack, the distance by which a mode reads it
# worse than the flow's constraints}. The distance is added to the
# endpoint's aim in the flow's constraints.
proc hold_slack {name} {
  set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $name] -sort_by_slack] 0]
  return [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
}
set flow_slack [dict create]
foreach entry [hold_misses $hold_select] {
  dict set flow_slack {*}$entry
}
dict for {end slack} $mode_worst {
  if {![dict exists $flow_slack $end]} {
    dict set flow_slack $end [hold_slack $end]
  }
}
set hold_ends {}
dict for {end slack} $flow_slack {
  set worst  [expr {[dict exists $mode_worst $end] ? min($slack, [dict get $mode_worst $end]) : $slack}]
  lappend hold_ends [list $end $worst [expr {$slack - $worst}]]
}
set hold_ends [lsort -real -index 1 $hold_ends]

puts $report "endpoints under $hold_select ps of hold at FF in a mode or the flow's constraints  [llength $hold_ends]"
foreach entry [lrange $hold_ends 0 29] {
  puts $report [format "  %-64s %6.1f ps, %.1f ps worse than the flow's constraints" {*}$entry]
}
puts $report "data nets over $slew_ceiling ps at SS or over a capacitance limit  [dict size $slow_nets]"
dict for {name reasons} $slow_nets {
  puts $report "  $name: [join $reasons {, }]"
}
puts $report "clock pins over $slew_ceiling ps at SS or over a capacitance limit, left to the clock tree  [llength $clock_misses]"
foreach line $clock_misses {
  puts $report "  $line"
}

# ----------------------------------------------------------------------------
# Nothing to repair
# ----------------------------------------------------------------------------

# The input database is written out as it is, with the reason in the report
proc pass_through {reason} {
  global input_db output_db report build_dir
  file copy -force $input_db $output_db
  puts $report "$reason: $input_db passes unchanged"
  close $report
  puts [exec cat $build_dir/reports/eco_insert.rpt]
  exit
}

# Setup endpoints under the target at SS in the flow's constraints
set setup_ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
                -slack_max $setup_target -sort_by_slack] {
  set end [get_property $path endpoint]
  if {![get_property $end is_port]} {
    lappend setup_ends [list [get_full_name $end] [get_property $path slack]]
  }
}
puts $report "endpoints under $setup_target ps of setup at SS in the flow's constraints  [llength $setup_ends]"
foreach entry [lrange $setup_ends 0 29] {
  puts $report [format "  %-64s %6.1f ps" {*}$entry]
}

if {[llength $hold_ends] == 0 && [dict size $slow_nets] == 0 && [llength $setup_ends] == 0} {
  pass_through "no hold endpoint under $hold_select ps at FF, no setup endpoint under $setup_target ps at SS and no data net to repair"
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Master and place of every instance, and the pins of every net, before
# any change
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_pins [net_pins $block]

# The fill goes, so that the new cells find free sites; the finish stage
# fills again. The global route is the one saved with the routed database.
remove_fillers
set_route_layers
global_route -start_incremental

# Changed nets are estimated from their placement, every other net keeps
# its extracted wires
est::set_parasitics_src placement
proc estimate_around {inst} {
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}

# Worst setup slack in ps at SS of a pin, or a large value for a pin that no
# setup path passes
proc setup_slack {name} {
  set slack [get_property [get_pins $name] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

set inserted {}
set resized  [dict create]

# ----------------------------------------------------------------------------
# Slow data nets
# ----------------------------------------------------------------------------

# Larger drives of a cell in the same flavour, smallest first: the cells
# whose name differs only in the drive strength (BUFx10 to BUFx12, BUFx12f,
# BUFx16f, BUFx24), not kept out of repair
proc larger_drives {master} {
  global db kept_out_cells
  if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base whole part suffix flavour]} {
    return {}
  }
  set drive [expr {$whole + ($part eq "" ? 0 : "0.[string range $part 1 end]")}]
  set found {}
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${base}x(\[0-9\]+)(p\[0-9\]+)?(f?)_ASAP7_75t_${flavour}\$" $name -> other_whole other_part other_suffix]} {
        continue
      }
      set other_drive [expr {$other_whole + ($other_part eq "" ? 0 : "0.[string range $other_part 1 end]")}]
      set kept_out 0
      foreach pattern $kept_out_cells {
        if {[string match $pattern $name]} {
          set kept_out 1
        }
      }
      if {!$kept_out && ($other_drive > $drive || ($other_drive == $drive && $other_suffix ne $suffix && $suffix eq ""))} {
        lappend found [list $name $other_drive]
      }
    }
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

# Worst slew in ps at SS over a net's input pins, and whether its driver is
# over its capacitance limit
proc net_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
proc driver_over_capacitance {net_name} {
  set over [lmap entry [capacitance_violators] {lindex $entry 0}]
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] {
    if {[lsearch -exact $over [get_full_name $pin]] >= 0} {
      return 1
    }
  }
  return 0
}

# A repair stands where the net meets the ceiling and its limit, and setup
# at SS and hold at FF keep the floors that the design had before it
set setup_floor [expr {min($setup_before, 0.0)}]
set hold_floor  [expr {min($hold_before, 0.0)}]
proc floors_kept {} {
  global setup_floor hold_floor
  return [expr {1e12 * [sta::worst_slack_cmd max] >= $setup_floor - 0.05 && 1e12 * [sta::worst_slack_cmd min] >= $hold_floor - 0.05}]
}

set boxes    [macro_boxes $block]
set band_top 0
foreach box $boxes {
  set band_top [expr {max($band_top, [lindex $box 3])}]
}
set halo [expr {round(1.0 * $dbu)}]
set net_lines {}
set tried_drivers {}
set index 0
dict for {net_name reasons} $slow_nets {
  set net    [sta::sta_to_db_net [get_nets $net_name]]
  set driver [$net getFirstOutput]
  set before [net_slew $net_name]
  set note   "left"

  # A larger driver first, where it brings the net under the ceiling. The
  # net keeps its extracted wire, which a drive change leaves as it is. A
  # driver that was tried is routed again even when it keeps its cell,
  # since the global router has taken its nets as changed.
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    set inst      [$driver getInst]
    set inst_name [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]]]
    set original  [[$inst getMaster] getName]
    lappend tried_drivers [$inst getName]
    foreach name [larger_drives [$inst getMaster]] {
      replace_cell $inst_name $name
      if {[net_slew $net_name] <= $slew_ceiling && ![driver_over_capacitance $net_name] && [floors_kept]} {
        dict set resized [$inst getName] $original
        set note "driver $original to $name"
        break
      }
    }
    if {![dict exists $resized [$inst getName]]} {
      replace_cell $inst_name $original
    }
  }

  # Else a buffer for the loads over the ceiling, or for the far half of the
  # loads of a driver over its limit, at a free point on the way from the
  # driver to their centre (legal_path_point)
  if {$note eq "left" && $driver ne "NULL"} {
    lassign [iterm_center $driver] dx dy
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      lassign [iterm_center [sta::sta_to_db_pin $pin]] px py
      lappend loads [list [get_full_name $pin] [get_property $pin slew_max] [expr {abs($px - $dx) + abs($py - $dy)}] $px $py]
    }
    set far {}
    foreach load $loads {
      if {[lindex $load 1] > $slew_ceiling} {
        lappend far $load
      }
    }
    if {[llength $far] == 0} {
      set sorted [lsort -real -decreasing -index 2 $loads]
      set far [lrange $sorted 0 [expr {max(0, [llength $sorted] / 2 - 1)}]]
    }
    set sx 0.0
    set sy 0.0
    foreach load $far {
      set sx [expr {$sx + [lindex $load 3]}]
      set sy [expr {$sy + [lindex $load 4]}]
    }
    set point [legal_path_point $boxes $band_top $halo $dx $dy \
                 [expr {round($sx / [llength $far])}] [expr {round($sy / [llength $far])}]]
    if {$point ne ""} {
      lassign $point bx by
      set buffer [insert_buffer -buffer_cell $net_buffer -load_pins [get_pins [lmap load $far {lindex $load 0}]] \
                    -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
                    -buffer_name ecoslew_$index -net_name ecoslew_net_$index]
      incr index
      estimate_around $buffer
      lappend inserted [get_full_name $buffer]
      set note [format "%s for %d load(s) at (%.1f, %.1f) um%s" [get_full_name $buffer] [llength $far] \
                  [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] [expr {[floors_kept] ? "" : ", timing under its floor"}]]
    } else {
      set note "left: no free point on the way"
    }
  }
  lappend net_lines [format "%-40s %s; slew %.1f to %.1f ps at SS (estimated)" $net_name $note $before [net_slew $net_name]]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Each endpoint under the guarded target takes delay cells, up to the aim,
# in front of an input pin of its worst hold path at FF: the pin nearest the
# endpoint whose setup slack at SS covers the margin plus the delay ratio
# times the shortfall, else the pin with the most setup slack. The cell grows from
# HB1 to HB4 while the endpoint is short and setup at the pin keeps the
# margin; a shortfall that is left takes a further cell. Cells are never
# taken out again, because a removal in the incremental route joins two
# global routes that need not meet (GRT-0703).
set hold_lines {}
set hold_index 0
foreach entry $hold_ends {
  lassign $entry end worst offset
  if {[get_property [get_pins $end] is_port]} {
    lappend hold_lines [format "%-64s hold %6.1f ps, a port, left" $end $worst]
    continue
  }
  set aim    [expr {$hold_aim + $offset}]
  set before [hold_slack $end]
  set added  0
  set note   "met"
  while {1} {
    set slack [hold_slack $end]
    if {$slack >= $aim} {
      break
    }
    if {$added >= $cells_per_end} {
      set note "left at $cells_per_end cells"
      break
    }

    # Data pins of the worst path, read before any change: the launch
    # register's clock pin, ports and the pins of clock cells are skipped
    set path  [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $end] -sort_by_slack] 0]
    set names {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      lappend names [get_full_name $pin]
    }
    set need [expr {$setup_margin + $delay_ratio * ($aim - $slack)}]
    set best ""
    set best_setup -1e30
    set nearest ""
    foreach name $names {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$iterm eq "NULL" || [dict exists $clock_cell_names [[$iterm getInst] getName]] \
            || [$iterm getNet] eq "NULL" || [is_clock_net [$iterm getNet]]} {
        continue
      }
      set setup [setup_slack $name]
      if {$setup >= $need} {
        set nearest $name
      }
      if {$setup > $best_setup} {
        set best_setup $setup
        set best $name
      }
    }
    if {$nearest ne ""} {
      set best $nearest
    }
    if {$best eq "" || $best_setup < $setup_margin} {
      set note [format "left: no data pin with %.0f ps of setup slack" $setup_margin]
      break
    }

    lassign [iterm_center [sta::sta_to_db_pin [get_pins $best]]] x y
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $best] \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name ecohold_$hold_index -net_name ecohold_net_$hold_index]
    incr hold_index
    set name [get_full_name $buffer]
    set current [lindex $delay_cells 0]
    estimate_around $buffer
    lappend inserted $name
    incr added
    foreach cell [lrange $delay_cells 1 end] {
      if {[hold_slack $end] >= $aim} {
        break
      }
      replace_cell $name $cell
      estimate_around $buffer
      if {[setup_slack $best] < $setup_margin} {
        replace_cell $name $current
        estimate_around $buffer
        break
      }
      set current $cell
    }
    if {[setup_slack $best] < 0} {
      set note [format "setup at %s %.1f ps at SS" $best [setup_slack $best]]
      break
    }
  }
  lappend hold_lines [format "%-64s hold %6.1f to %6.1f ps at FF (flow constraints, estimated, aim %.1f), %d cell(s), %s" \
                        $end $before [hold_slack $end] $aim $added $note]
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The swap ECO leaves a setup path whose cells are all SLVT: C7 kept -16.9
# ps at SS on u_pipeline.u_compare.reason_q[2]/D, a path of 25 SLVT cells
# (back-end run record, section 18.5). Each endpoint under the target takes
# larger drives of the same flavour on the combinational cells of its
# worst path, from the endpoint back, one cell at a time: a size is kept
# where the endpoint gains at least 0.5 ps and hold at FF through the cell
# keeps the hold target, and the walk ends once the endpoint reaches the
# aim. The worst path is found again for each of up to setup_passes
# walks, while a walk gains. Clock cells and registers keep their size.
set setup_lines {}
foreach entry $setup_ends {
  lassign $entry end before_end
  set before [setup_slack $end]
  set changed 0
  for {set pass 1} {$pass <= $setup_passes && [setup_slack $end] < $setup_aim} {incr pass} {
  set pass_start [setup_slack $end]
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $end] -sort_by_slack] 0]
  set cells {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $clock_cell_names [$inst getName]]} {
      continue
    }
    lappend cells [list [get_cells -of_objects $pin] $inst $pin]
  }
  foreach cell_entry [lreverse $cells] {
    if {[setup_slack $end] >= $setup_aim} {
      break
    }
    lassign $cell_entry cell inst out_pin
    set original [[$inst getMaster] getName]
    set kept $original
    set best [setup_slack $end]
    foreach name [larger_drives [$inst getMaster]] {
      replace_cell $cell $name
      estimate_around $cell
      set slack [setup_slack $end]
      set hold  [get_property $out_pin slack_min]
      set hold  [expr {[string is double -strict $hold] ? $hold : 1e6}]
      if {$slack > $best + 0.5 && $hold >= $hold_target} {
        set best $slack
        set kept $name
      }
    }
    if {$kept ne [[$inst getMaster] getName]} {
      replace_cell $cell $kept
      estimate_around $cell
    }
    if {$kept ne $original} {
      if {![dict exists $resized [$inst getName]]} {
        dict set resized [$inst getName] $original
      }
      incr changed
    }
  }
  if {[setup_slack $end] < $pass_start + 0.5} {
    break
  }
  }
  lappend setup_lines [format "%-64s setup %6.1f to %6.1f ps at SS (flow constraints, estimated), %d cell(s) resized" \
                         $end $before [setup_slack $end] $changed]
}

puts $report "Setup endpoints"
foreach line $setup_lines {
  puts $report "  $line"
}
puts $report "Slow data nets"
foreach line $net_lines {
  puts $report "  $line"
}
puts $report "Hold endpoints"
foreach line $hold_lines {
  puts $report "  $line"
}
puts $report [timing_summary "Flow constraints after the edits (changed nets estimated)"]

# Nothing inserted or resized: the database passes unchanged
if {[llength $inserted] == 0 && [dict size $resized] == 0} {
  pass_through "no cell inserted or resized"
}
check_slvt_share $slvt_ceiling $failed_db
set insert_points [dict create]
foreach name $inserted {
  dict set insert_points $name [[$block findInst $name] getLocation]
}

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------

# Every other placed cell is locked for the legalizer, and placed again after
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] && [lindex [dict get $start_state $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Distance of each new cell from the point where it was inserted
set moved_most 0.0
foreach name $inserted {
  lassign [dict get $insert_points $name] x y
  lassign [[$block findInst $name] getLocation] lx ly
  set moved_most [expr {max($moved_most, double(abs($lx - $x) + abs($ly - $y)) / $dbu)}]
}

# Wires of every net whose pins changed, or that reaches a new, resized or
# moved cell, are routed again
set touched [dict create]
foreach net [changed_nets $block $start_pins] {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] && [dict get $start_state $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [lsearch -exact $tried_drivers $name] < 0} {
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_insert_congestion.rpt
set touched_count [dict size $touched]
puts $report "cells inserted          [llength $inserted]"
puts $report "cells resized           [dict size $resized]"
puts $report [format "largest legalization move %.2f um" $moved_most]
puts $report "nets to route again     $touched_count"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router can stop on a pin of a net that was not touched, which has
# lost its access point (DRT-1231). That net's wires are destroyed as well
# and the route runs again, at most route_tries times. Returns the runs.
proc route_with_access_retries {} {
  global route_tries build_dir failed_db access_nets touched
  set block [ord::get_db_block]
  set tries 0
  file delete -force $build_dir/reports/eco_insert_drc.rpt
  while {1} {
    incr tries
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/reports/eco_insert_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $tries
    }
    set nets {}
    foreach {-> pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set iterm [iterm_by_name $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    if {[llength $nets] == 0 || $tries >= $route_tries} {
      write_db $failed_db
      utl::warn FLW 81 "Detailed routing of the insertion stopped after $tries run(s): $message; database kept as $failed_db."
      pass_through "detailed routing stopped after $tries run(s) ($message), database kept as $failed_db"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend access_nets [$net getName]
      dict set touched [$net getName] $net
    }
  }
}

# An instance pin named as the database or as the timer names it
proc iterm_by_name {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    set pin [get_pins -quiet [string map {"\\" ""} $name]]
    if {[llength $pin] == 1} {
      set iterm [sta::sta_to_db_pin $pin]
    }
  }
  return $iterm
}

# Data nets named in the router's markers; clock and supply nets keep their
# wires
proc marker_data_nets {path} {
  set block [ord::get_db_block]
  set nets [dict create]
  set channel [open $path r]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets $name $net
      }
    }
  }
  close $channel
  return [dict values $nets]
}

# Markers that the route leaves: the wires of the data nets that they name
# are destroyed and the route runs again, at most marker_rounds times. On
# C6 the first route (after two DRT-1231 stops) kept 129 markers through
# its 64 passes, at the west pass-through column, in the session channel
# and where the slew buffer's nets leave the macro band; 35 named a new
# net, 14 the scan enable net routed again after DRT-1231 and 80 only kept
# nets. With the 62 data nets of those markers destroyed, the next route
# went from 483 markers to none in three passes (1,065 s). A route that
# still stops, or leaves markers or open nets, is kept for inspection as
# eco_insert_failed.odb, and the swapped database passes unchanged, so that
# the ECO finish and sign-off go on from it as before this step.
set_thread_count $route_threads
set route_start   [clock seconds]
set access_nets   {}
set marker_nets   0
set marker_counts {}

# Markers of the route and the data nets that they name. Once a route has
# stopped on DRT-1231, the session's count is stale (flow/route_judge.tcl):
# the written database is then checked in a session of its own, and only
# the markers that the input's check does not have count.
set judged_fresh  0
set input_check   $build_dir/reports/eco_insert_input_check.rpt
set insert_check  $build_dir/reports/eco_insert_check.rpt
proc judge_route {} {
  global build_dir judged_fresh input_db input_check insert_check route_threads tries
  if {$tries > 1 && !$judged_fresh} {
    set judged_fresh 1
    fresh_route_check $input_db $input_check $route_threads
  }
  if {$judged_fresh} {
    set check_db $build_dir/eco_insert_check.odb
    write_db $check_db
    fresh_route_check $check_db $insert_check $route_threads
    file delete -force $check_db
    return [new_markers $input_check $insert_check]
  }
  set report_path $build_dir/reports/eco_insert_drc.rpt
  return [list [route_violations $report_path] [marker_data_nets $report_path]]
}

set tries [route_with_access_retries]
lassign [judge_route] violations nets
lappend marker_counts $violations
for {set round 1} {$round <= $marker_rounds && $violations > 0} {incr round} {
  if {[llength $nets] == 0} {
    break
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }
  incr marker_nets [llength $nets]
  incr tries [route_with_access_retries]
  lassign [judge_route] violations nets
  lappend marker_counts $violations
}
set route_seconds [expr {[clock seconds] - $route_start}]

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $report "detailed routing runs   $tries, $route_seconds s; markers after each route [join $marker_counts {, }][expr {$judged_fresh ? " (new against the input, by the router's check in a session of its own, after a stop on DRT-1231)" : ""}]"
# Markers that only the check in a session of its own finds, after the
# rounds, are left to sign-off's routing and DRC checks (flow/route_judge.tcl)
set blocking_markers $violations
if {$judged_fresh && $violations > 0} {
  utl::warn FLW 121 "$violations markers of the router's check in a session of its own are new against the input after the rounds; see $insert_check. Left to sign-off."
  puts $report "markers left to sign-off $violations (router's check in a session of its own, which finds 259 on run C10's signed base that neither the routing stage's route nor sign-off counts)"
  set blocking_markers 0
}
if {$blocking_markers > 0 || $unrouted > 0} {
  write_db $failed_db
  utl::warn FLW 82 "The insertion's route left $violations DRC violations and $unrouted unrouted nets; see [expr {$judged_fresh ? $insert_check : "$build_dir/reports/eco_insert_drc.rpt"}], database kept as $failed_db."
  pass_through [format "the route left %d markers and %d unrouted nets after %d run(s) and %d s, database kept as %s" \
                  $violations $unrouted $tries $route_seconds $failed_db]
}
write_db $output_db

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_all_corners $output_spef
read_flow_constraints $sdc_func

puts $report "nets routed again       [dict size $touched] ($touched_count changed, [llength $access_nets] after DRT-1231, $marker_nets named in markers)"
puts $report "router DRC violations   $violations"
puts $report "unrouted nets           $unrouted"
puts $report [timing_summary "Flow constraints after the insertion (extracted)"]
set left [hold_misses $hold_target]
puts $report "endpoints under $hold_target ps of hold at FF  [llength $left]"
foreach entry [lrange $left 0 29] {
  puts $report [format "  %-64s %6.1f ps" {*}$entry]
}
set slew_left {}
foreach entry [slow_pins $slew_limit] {
  lappend slew_left [format "%s %.1f ps" {*}$entry]
}
puts $report "pins over $slew_limit ps at SS  [llength $slew_left] [join $slew_left {, }]"
set cap_left {}
foreach entry [capacitance_violators] {
  lappend cap_left [format "%s %.1f fF (limit %.1f)" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}
puts $report "pins over their capacitance limit  [llength $cap_left] [join $cap_left {, }]"

# Each mode alone, with the scan enable free as in the earlier stages
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
  set mode_spef {}
  foreach name [sta::scenes] {
    lappend mode_spef $name $output_spef
  }
  load_mode $sdc $mode_spef
  puts $report [timing_summary "Mode $mode after the insertion (extracted)"]
  set left [hold_misses $hold_target]
  puts $report "  endpoints under $hold_target ps of hold at FF  [llength $left]"
  foreach entry [lrange $left 0 29] {
    puts $report [format "    %-64s %6.1f ps" {*}$entry]
  }
}
puts $report [format "run time                %d s" [expr {[clock seconds] - $::stage_start}]]
close $report
puts [exec cat $build_dir/reports/eco_insert.rpt]
