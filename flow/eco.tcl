# ============================================================================
# eco.tcl
# Threshold-swap ECO on the finished database
# ============================================================================

# The ECO changes only the threshold flavour of cells: to the SLVT cell of
# the same name on failing setup paths (hold delay cells one flavour
# faster), on nets over the slew ceiling, on the clock branches of late
# port registers and on the clock buffers of a capture register's own leaf
# where a hold miss has no slower data-path cell left, one flavour slower
# on failing hold paths, and single swaps that raise a hold miss left
# after that. ASAP7's three flavours of a cell share their outline
# and pin shapes, so the routed wires, the fill and the extracted parasitics
# stay valid, and the result is judged on the same SPEF. ECOs that add cells
# need an incremental detailed route; on this design the router did not
# converge on a routed database (runs R3, B1 and E6, run record sections
# 4.3, 4.4 and 8.3), so misses that need new cells are left to the routing
# stage.

source flow/settings.tcl
source flow/backend_util.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set sdc_func       [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/sav_func.sdc"}]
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

# Setup and hold targets of the swaps in ps (the slack that they aim at on
# each failing path), the rounds, and the SLVT ceiling of the specification.
# Run R11 reached +2.7 ps of setup at SS after 8 rounds, its last rounds
# taking one endpoint a few ps each. Hold is aimed at 6 ps, so that at
# least 5 ps remain at FF for the SRAMs' typical-only views.
set setup_target   5
set hold_target    6

# Hold is met on the data path alone: a swap of a clock buffer or gate for
# hold moves the clock of every register below it, which the tree's
# balance does not allow for (set to 1 to let the hold steps swap them)
set hold_clock_swaps 0
set swap_rounds    12
set slvt_ceiling   0.25

# Slew in ps above which a net's driver swaps: 20 ps inside the kit's
# Liberty limit of 320 ps at the slow corner
set slew_ceiling   300

# Port registers clocked more than this many ps after sign-off's mean at the
# slow or the fast corner (port_register_offsets) have the buffers of their own branch
# swapped, which drive faster; sign-off holds them within 55.6 ps of that
# mean
set port_late      40

# Rounds of shared branch buffers for port registers still late, and how
# far before the mean a port register below such a buffer may already lie.
# On run R10 rounds 5 and 6 took the largest distance from 57.4 to 56.3 ps,
# and no buffer was left for a seventh.
set port_rounds    8

# Sign-off's limit on the port registers' distance from the mean, less 1 ps
set port_skew_limit 54.6
set port_early     35

file mkdir $build_dir/reports

read_db $input_db
source flow/platform.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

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

# The flow's constraints: the functional mode's checks with shift mode's
# hold checks from the scan inputs and its removal checks (backend_util)
set ::clock_tree_built 1
read_flow_constraints $sdc_func

set report [open $build_dir/reports/eco.rpt w]
fconfigure $report -buffering line
puts $report "input                  $input_db"
puts $report [timing_summary "Flow constraints before the ECO ($parasitics_note)"]
set hold_before [expr {1e12 * [sta::worst_slack_cmd min]}]

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# Port registers' clock, slew, setup, then hold; each step times the
# swaps of the steps before it

# Cells that may swap: combinational and sequential standard cells of the
# data paths, not the clock tree's buffers and gates, whose delays the tree
# was balanced with, nor the kept-out cells
set clock_cell_names [dict create]
foreach inst [clock_cells $block] {
  dict set clock_cell_names [$inst getName] 1
}
set all_swaps [dict create]
proc swapMaster_logged {inst master} {
  global all_swaps
  if {![dict exists $all_swaps [$inst getName]]} {
    dict set all_swaps [$inst getName] [[$inst getMaster] getName]
  }
  $inst swapMaster $master
}
# With `placed`, the kept-out list does not apply: it steers the choice of
# new cells, and the twin of a cell already placed and routed has its
# outline and pin shapes (the hold repair's HB*xp67 delay cells, which are
# kept out elsewhere)
proc slvt_twin {inst {placed 0}} {
  global db kept_out_cells
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
    return NULL
  }
  foreach pattern $kept_out_cells {
    if {!$placed && [string match $pattern ${base}_ASAP7_75t_SL]} {
      return NULL
    }
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth] \
        || [$twin getHeight] != [[$inst getMaster] getHeight]} {
    return NULL
  }
  return $twin
}

# ----------------------------------------------------------------------------
# Port registers' clock
# ----------------------------------------------------------------------------

# Judged on the functional constraints as sign-off reads them, since the
# flow's constraints make the scan ports' registers port registers too.
# A clock buffer swaps when every register that it clocks is a late port
# register: the leaf buffers of the late leaves, and the branch buffers
# above them that clock nothing else.
read_sdc $sdc_func
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks [$inst getName]
    } else {
      set output NULL
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output $other
        }
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lappend sinks [$inst getName]
      } else {
        lappend sinks {*}[register_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}
# Each port register's offsets from sign-off's mean at the slow and the
# fast corner: a dict from clock name to a list of {pin, later offset,
# earlier offset}. Sign-off judges TT too, which lies between them in
# every run so far. Run E8b, judged at the slow corner alone, met 55.6 ps
# there and read 58.7 ps at TT and 66.0 ps at FF.
proc port_offsets_by_corner {} {
  set slow [port_register_offsets slow]
  set fast [port_register_offsets fast]
  set result [dict create]
  dict for {clock entries} $slow {
    set fast_by [dict create]
    if {[dict exists $fast $clock]} {
      foreach entry [dict get $fast $clock] {
        dict set fast_by [get_full_name [lindex $entry 0]] [lindex $entry 1]
      }
    }
    foreach entry $entries {
      lassign $entry pin offset
      set name  [get_full_name $pin]
      set other [expr {[dict exists $fast_by $name] ? [dict get $fast_by $name] : $offset}]
      dict lappend result $clock [list $pin [expr {max($offset, $other)}] [expr {min($offset, $other)}]]
    }
  }
  return $result
}
proc largest_port_distance {} {
  set worst 0.0
  dict for {clock entries} [port_offsets_by_corner] {
    foreach entry $entries {
      lassign $entry pin later earlier
      set worst [expr {max($worst, abs($later), abs($earlier))}]
    }
  }
  return $worst
}
set port_swaps 0
dict for {clock entries} [port_offsets_by_corner] {
  set late [dict create]
  set worst 0.0
  foreach entry $entries {
    lassign $entry pin later earlier
    set worst [expr {max($worst, abs($later), abs($earlier))}]
    if {$later > $port_late} {
      dict set late [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
  }
  puts $report [format "port registers of %-8s %4d, sign-off mean %.1f ps (SS), %.1f ps (FF), largest distance %.1f ps, %d over %d ps late" \
    $clock [llength $entries] [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast] $worst [dict size $late] $port_late]
  set buffers [dict create]
  dict for {name pin} $late {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[dict exists $buffers [$inst getName]]} {
        break
      }
      set all_late 1
      foreach sink [register_sinks $net] {
        if {![dict exists $late $sink]} {
          set all_late 0
          break
        }
      }
      if {!$all_late || [[$inst getMaster] isSequential]} {
        break
      }
      dict set buffers [$inst getName] 1
      set net [clock_buffer_input $inst]
    }
  }
  dict for {name -} $buffers {
    set inst [$block findInst $name]
    set twin [slvt_twin $inst]
    if {$twin ne "NULL"} {
      swapMaster_logged $inst $twin
      incr port_swaps
    }
  }
  set worst 0.0
  foreach entry [dict get [port_offsets_by_corner] $clock] {
    lassign $entry pin later earlier
    set worst [expr {max($worst, abs($later), abs($earlier))}]
  }
  puts $report [format "  %d clock buffers swapped; largest distance %.1f ps" [dict size $buffers] $worst]
}

# Port registers still late after their own branch's swaps take the next
# buffer up their clock path that is not SLVT yet, shared with other
# registers, one level a round, unless a port register below that buffer
# already lies more than port_early ps before the mean. Run R10's global
# route clocked the south-east leaves of the pass-through output stage up
# to 73 ps after sign-off's mean, and the mid-east leaves that share their
# branch 15 ps before it.
set shared_swaps 0
for {set round 1} {$round <= $port_rounds} {incr round} {
  set offsets [dict create]
  set late {}
  set worst 0.0
  dict for {clock entries} [port_offsets_by_corner] {
    foreach entry $entries {
      lassign $entry pin later earlier
      dict set offsets [[[sta::sta_to_db_pin $pin] getInst] getName] $earlier
      set worst [expr {max($worst, abs($later), abs($earlier))}]
      if {$later > $port_late} {
        lappend late $pin
      }
    }
  }
  if {[llength $late] == 0} {
    break
  }
  set picked [dict create]
  foreach pin $late {
    set net  [[sta::sta_to_db_pin $pin] getNet]
    set inst ""
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      if {[slvt_twin $driver] ne "NULL"} {
        set inst $driver
        break
      }
      set net [clock_buffer_input $driver]
    }
    if {$inst eq "" || [dict exists $picked [$inst getName]]} {
      continue
    }
    set early 0
    foreach sink [register_sinks [lindex [list [[$inst findITerm Y] getNet]] 0]] {
      if {[dict exists $offsets $sink] && [dict get $offsets $sink] < -$port_early} {
        set early 1
        break
      }
    }
    if {!$early} {
      dict set picked [$inst getName] 1
    }
  }
  if {[dict size $picked] == 0} {
    break
  }
  dict for {name -} $picked {
    set inst [$block findInst $name]
    swapMaster_logged $inst [slvt_twin $inst]
    incr shared_swaps
  }
  set after [largest_port_distance]
  puts $report [format "shared round %d: %d port registers over %d ps late, %d buffers swapped, largest distance %.1f to %.1f ps" \
    $round [llength $late] $port_late [dict size $picked] $worst $after]
}
puts $report "shared clock buffers swapped for port registers  $shared_swaps"
read_flow_constraints $sdc_func

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The driver of every data net with an input pin over the ceiling at the
# slow corner swaps; clock nets are left to the tree
proc pins_over_slew {ceiling} {
  set pins {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin slew_max] > $ceiling} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_swaps 0
set slew_left 0
set slow_nets [dict create]
set over_limit_before [llength [pins_over_slew 320]]
foreach pin [pins_over_slew $slew_ceiling] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  dict set slow_nets [[$iterm getNet] getName] [$iterm getNet]
}
dict for {name net} $slow_nets {
  set driver [$net getFirstOutput]
  set twin NULL
  if {$driver ne "NULL"} {
    set twin [slvt_twin [$driver getInst] 1]
  }
  if {$twin ne "NULL"} {
    swapMaster_logged [$driver getInst] $twin
    incr slew_swaps
  } else {
    incr slew_left
  }
}
puts $report "nets over $slew_ceiling ps of slew at SS: $slew_swaps drivers swapped, $slew_left without an SLVT twin"
puts $report "input pins over 320 ps at SS: $over_limit_before before, [llength [pins_over_slew 320]] after"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The routing stage's hold delay cells (HB*xp67) are kept out of the SLVT
# swap, which would take most of their delay away; on a failing setup path
# one of them takes the next faster flavour only (RVT to LVT, LVT to
# SLVT). Run R11's worst setup path after the ECO's other swaps, -0.7 ps at
# SS from the update port's input upd_data[165], ran through three HB4xp67
# of about 110 ps each at SS. The hold check of the path stays judged by
# the undo below.
proc faster_hold_cell_twin {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^(HB[0-9]xp67)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
    return NULL
  }
  set faster [expr {$flavour eq "R" ? "L" : "SL"}]
  set twin [$db findMaster ${base}_ASAP7_75t_$faster]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth] \
        || [$twin getHeight] != [[$inst getMaster] getHeight]} {
    return NULL
  }
  return $twin
}

# One round swaps every candidate cell on the worst path to each failing
# endpoint. Swaps on a path whose hold check then fails are undone.
set swapped [dict create]
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  # The paths' cells are read before any swap, since a swap leaves the
  # timer's path objects stale
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
  }
  set this_round [dict create]
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [dict exists $clock_cell_names [$inst getName]] || [dict exists $this_round [$inst getName]]} {
      continue
    }
    set twin [slvt_twin $inst]
    if {$twin eq "NULL"} {
      set twin [faster_hold_cell_twin $inst]
    }
    if {$twin eq "NULL"} {
      continue
    }
    dict set this_round [$inst getName] [[$inst getMaster] getName]
    swapMaster_logged $inst $twin
  }
  if {[dict size $this_round] == 0} {
    break
  }

  # Undo the swaps on the paths of hold checks that now fail beyond the
  # start's worst
  set undone 0
  set floor [expr {min(0.0, $hold_before)}]
  set hold_cells_on_paths {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $floor -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        lappend hold_cells_on_paths [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      }
    }
  }
  foreach name $hold_cells_on_paths {
    if {![dict exists $this_round $name]} {
      continue
    }
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster [dict get $this_round $name]]
    if {[dict get $all_swaps $name] eq [dict get $this_round $name]} {
      dict unset all_swaps $name
    }
    dict unset this_round $name
    incr undone
  }
  dict for {name master} $this_round {
    dict set swapped $name $master
  }
  puts $report [format "round %d: %d failing endpoints, %d cells swapped, %d swaps undone for hold, WNS %.1f ps" \
    $round [llength $paths] [expr {[dict size $this_round] + $undone}] $undone [expr {1e12 * [sta::worst_slack_cmd max]}]]
  if {[dict size $this_round] == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The cells of a path whose hold check is under its target (the launch
# register and the gates, not the clock tree) slow down one flavour, SLVT to
# LVT or LVT to RVT, and the swaps stand only where setup keeps its target
proc slower_twin {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
    return NULL
  }
  set slower [expr {$flavour eq "SL" ? "L" : "R"}]
  set twin [$db findMaster ${base}_ASAP7_75t_$slower]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth] \
        || [$twin getHeight] != [[$inst getMaster] getHeight]} {
    return NULL
  }
  return $twin
}
set hold_swaps 0
set hold_kept_out 0
set hold_slowed [dict create]
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
               -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  # The paths' cells are read before any swap: a swap retimes the design,
  # and the timer's path objects are stale after it
  set path_cells {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
    lappend path_cells $cells
  }
  set setup_floor [expr {min($setup_target, 1e12 * [sta::worst_slack_cmd max])}]
  set changed 0
  foreach cells $path_cells {
    set path_swaps [dict create]
    foreach cell $cells {
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [dict exists $clock_cell_names [$inst getName]] || [dict exists $path_swaps [$inst getName]]} {
        continue
      }
      set twin [slower_twin $inst]
      if {$twin eq "NULL"} {
        continue
      }
      dict set path_swaps [$inst getName] [[$inst getMaster] getName]
      swapMaster_logged $inst $twin
    }
    if {[dict size $path_swaps] == 0} {
      continue
    }
    if {1e12 * [sta::worst_slack_cmd max] < $setup_floor} {
      dict for {name master} $path_swaps {
        set inst [$block findInst $name]
        $inst swapMaster [$db findMaster $master]
        if {[dict get $all_swaps $name] eq $master} {
          dict unset all_swaps $name
        }
      }
      incr hold_kept_out
    } else {
      incr hold_swaps [dict size $path_swaps]
      incr changed
      dict for {name master} $path_swaps {
        if {![dict exists $hold_slowed $name]} {
          dict set hold_slowed $name $master
        }
      }
    }
  }
  puts $report [format "hold round %d: %d endpoints under %.1f ps, %d paths slowed, hold WNS %.1f ps, setup WNS %.1f ps" \
    $round [llength $paths] $hold_target $changed [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]
  if {$changed == 0} {
    break
  }
}
puts $report "cells slowed on hold paths    $hold_swaps ($hold_kept_out paths left, setup would break)"

# A slower flavour drives a slower edge: a cell slowed for hold whose net is
# then over the slew ceiling takes its flavour back
set hold_slew_undone 0
foreach pin [pins_over_slew $slew_ceiling] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  set name [$inst getName]
  if {![dict exists $hold_slowed $name]} {
    continue
  }
  set master [dict get $hold_slowed $name]
  $inst swapMaster [$db findMaster $master]
  if {[dict get $all_swaps $name] eq $master} {
    dict unset all_swaps $name
  }
  dict unset hold_slowed $name
  incr hold_slew_undone
}
puts $report [format "hold swaps undone for slew    %d; hold WNS %.1f ps, setup WNS %.1f ps" \
  $hold_slew_undone [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report "input pins over 320 ps at SS after all swaps: [llength [pins_over_slew 320]]"

# ----------------------------------------------------------------------------
# Hold by the capture clock
# ----------------------------------------------------------------------------

# A hold miss whose data path has no slower flavour left (RVT cells) is
# met by clocking the capture register earlier: the clock buffers that
# clock nothing but the registers of its leaf (the leaf buffer and the
# single-load buffers above it) swap to SLVT. Run R9 left one such miss at
# FF, -7.1 ps into u_forward.session_s3_q[17], whose leaf hangs 130 ps
# late behind a regrouped pair. The swaps stand only where hold improves
# and setup keeps its floor; the registers of that leaf also launch
# earlier, which the worst hold slack, read after the swap, includes.
set capture_swaps 0
set capture_undone 0
set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 50 \
             -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack]
if {!$hold_clock_swaps} {
  set paths {}
}
set leaves {}
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net_name [[$clock_pin getNet] getName]
  if {[lsearch -exact $leaves $net_name] < 0} {
    lappend leaves $net_name
  }
}
foreach net_name $leaves {
  set net   [$block findNet $net_name]
  set sinks [lsort [register_sinks $net]]
  set chain {}
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [lsort [register_sinks $net]] ne $sinks} {
      break
    }
    lappend chain $inst
    set net [clock_buffer_input $inst]
  }
  set hold_floor  [expr {1e12 * [sta::worst_slack_cmd min]}]
  set setup_floor [expr {min($setup_target, 1e12 * [sta::worst_slack_cmd max])}]
  set changed [dict create]
  foreach inst $chain {
    set twin [slvt_twin $inst]
    if {$twin ne "NULL"} {
      dict set changed [$inst getName] [[$inst getMaster] getName]
      swapMaster_logged $inst $twin
    }
  }
  if {[dict size $changed] == 0} {
    continue
  }
  set hold_now  [expr {1e12 * [sta::worst_slack_cmd min]}]
  set setup_now [expr {1e12 * [sta::worst_slack_cmd max]}]
  if {$hold_now <= $hold_floor || $setup_now < $setup_floor} {
    dict for {name master} $changed {
      [$block findInst $name] swapMaster [$db findMaster $master]
      if {[dict get $all_swaps $name] eq $master} {
        dict unset all_swaps $name
      }
    }
    incr capture_undone
  } else {
    incr capture_swaps [dict size $changed]
  }
  puts $report [format "capture clock of %-44s %2d registers, %d buffers: hold WNS %.1f to %.1f ps, setup WNS %.1f ps%s" \
    $net_name [llength $sinks] [dict size $changed] $hold_floor $hold_now $setup_now \
    [expr {$hold_now <= $hold_floor || $setup_now < $setup_floor ? ", undone" : ""}]]
}
puts $report [format "clock buffers swapped for hold %d (%d leaves undone); hold WNS %.1f ps, setup WNS %.1f ps" \
  $capture_swaps $capture_undone [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]

# ----------------------------------------------------------------------------
# Hold by single swaps
# ----------------------------------------------------------------------------

# A hold slack under the hold target left after the steps above tries
# single swaps, one at a time, and keeps each that raises the worst hold
# slack while setup keeps its floor: a slower flavour of the launch register or a gate of the path, any
# other flavour of the capture register (its hold time and clock-to-output
# delay differ by flavour), a slower flavour of the clock buffers that
# clock nothing but the launch register's leaf, and the SLVT flavour of the
# capture register's clock buffers and gates up to eight levels, shared ones
# included, where the port registers stay within port_skew_limit. Run R11 left -1.1
# ps at FF from u_issue.session_s2_q[42] straight into the scan input of a
# window row, with no gate between and the capture leaf's own buffer
# already SLVT; run R11c left -9.6 ps into window rows whose leaves hang
# behind a regrouped pair with 86 ps of wire at FF.
proc flavour_twins {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return {}
  }
  set twins {}
  foreach other {R L SL} {
    if {$other eq $flavour} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_$other]
    if {$twin ne "NULL" && [$twin getWidth] == [[$inst getMaster] getWidth]
        && [$twin getHeight] == [[$inst getMaster] getHeight]} {
      lappend twins $twin
    }
  }
  return $twins
}
proc exclusive_clock_chain {net} {
  set sinks [lsort [register_sinks $net]]
  set chain {}
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [lsort [register_sinks $net]] ne $sinks} {
      break
    }
    lappend chain $inst
    set net [clock_buffer_input $inst]
  }
  return $chain
}
set single_kept 0
set single_tried 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set hold_now [expr {1e12 * [sta::worst_slack_cmd min]}]
  if {$hold_now >= $hold_target} {
    break
  }
  set path [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack] 0]
  # Candidates, read before any swap: {instance, list of masters to try}
  set candidates {}
  set points [get_property $path points]
  set end_pin [get_property $path endpoint]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $clock_cell_names [$inst getName]]} {
      continue
    }
    set twin [slower_twin $inst]
    if {$twin ne "NULL"} {
      lappend candidates [list [$inst getName] [list $twin]]
    }
    if {$hold_clock_swaps && [[$inst getMaster] isSequential]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        foreach buffer [exclusive_clock_chain [$clock_pin getNet]] {
          set twin [slower_twin $buffer]
          if {$twin ne "NULL"} {
            lappend candidates [list [$buffer getName] [list $twin] 0]
          }
        }
      }
    }
  }
  if {![get_property $end_pin is_port]} {
    set capture [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
    lappend candidates [list [$capture getName] [flavour_twins $capture] 0]
    # The capture register's clock buffers and clock gates up to eight
    # levels, shared ones too, as SLVT; these move other registers'
    # clocks, so a swap stands only where the port registers' largest
    # distance from sign-off's mean stays within port_skew_limit
    set clock_pin [$capture findITerm CLK]
    set net [expr {$clock_pin eq "NULL" || !$hold_clock_swaps ? "NULL" : [$clock_pin getNet]}]
    for {set level 0} {$level < 8 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr level} {
      set buffer [[$net getFirstOutput] getInst]
      set master_name [[$buffer getMaster] getName]
      if {![string match BUF* $master_name] && ![string match ICG* $master_name]} {
        break
      }
      set twin [slvt_twin $buffer]
      if {$twin ne "NULL"} {
        lappend candidates [list [$buffer getName] [list $twin] 1]
      }
      if {[string match ICG* $master_name]} {
        set clock_in [$buffer findITerm CLK]
        set net [expr {$clock_in eq "NULL" ? "NULL" : [$clock_in getNet]}]
      } else {
        set net [clock_buffer_input $buffer]
      }
    }
  }
  set setup_floor [expr {min($setup_target, 1e12 * [sta::worst_slack_cmd max])}]
  set kept 0
  foreach candidate $candidates {
    lassign $candidate name twins shared
    set inst [$block findInst $name]
    set original [$inst getMaster]
    set best_hold $hold_now
    set best NULL
    foreach twin $twins {
      incr single_tried
      $inst swapMaster $twin
      set hold_try  [expr {1e12 * [sta::worst_slack_cmd min]}]
      set setup_try [expr {1e12 * [sta::worst_slack_cmd max]}]
      if {$hold_try > $best_hold + 0.05 && $setup_try >= $setup_floor} {
        if {$shared} {
          read_sdc $sdc_func
          set distance [largest_port_distance]
          read_flow_constraints $sdc_func
          if {$distance > $port_skew_limit} {
            continue
          }
        }
        set best_hold $hold_try
        set best $twin
      }
    }
    if {$best eq "NULL"} {
      $inst swapMaster $original
      continue
    }
    $inst swapMaster $original
    swapMaster_logged $inst $best
    puts $report [format "single swap %-48s %s to %s: hold WNS %.1f to %.1f ps" \
      $name [$original getName] [$best getName] $hold_now $best_hold]
    set hold_now $best_hold
    incr single_kept
    set kept 1
    if {$hold_now >= $hold_target} {
      break
    }
  }
  if {!$kept} {
    break
  }
}
puts $report [format "single swaps for hold         %d kept of %d tried; hold WNS %.1f ps, setup WNS %.1f ps" \
  $single_kept $single_tried [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]

puts $report "cells swapped on setup paths  [dict size $swapped]"
puts $report "cells swapped in all         [dict size $all_swaps]"
set listing [open $build_dir/reports/eco_swaps.txt w]
dict for {name master} $all_swaps {
  puts $listing "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $listing
puts $report [format "SLVT share              %.1f %%" [expr {100.0 * [slvt_share]}]]
puts $report [timing_summary "Flow constraints after the ECO ($parasitics_note, wires unchanged)"]
close $report
puts [exec cat $build_dir/reports/eco.rpt]

check_slvt_share $slvt_ceiling $build_dir/eco_failed.odb
write_db $output_db
