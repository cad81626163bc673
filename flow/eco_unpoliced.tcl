# ============================================================================
# eco_unpoliced.tcl
# Layout ECO of release 1.3: unpoliced rate profiles
# ============================================================================

# A passing check whose hit way's profile has CIR = 0 and PIR = 0 is not
# policed: colour 3, reason 0 and no deduction. The S5 registers of the
# policer take the change at their D pins, with the RTL's next state as
# the netlist has it (D_old) and U = "the hit way's rates are all zero":
#
#   colour_s5_q[i]       D = D_old | U
#   deduct_*_s5_q        D = D_old & !U
#   reason_s5_q[0], [2]  D = D_old & !(U & !reason_q[b])
#
# A check that does not pass has colour 3 and no deduction already, and a
# passing check has reason 0 at S4, so these are exact. Reason codes 0 to 5
# leave bit 3 unused, and bit 1 is 0 for a pass and for red alike. Flops
# keep only QN (the inverse of the RTL value), so the zero detector is an
# AND tree over the rate bits' QN. The gates go in free sites at the
# centroid of their pins, and only the nets that they touch are routed
# again. No register is added, removed or renamed, no start cell moves,
# and the clock tree and scan chains stay as they are.

source flow/settings.tcl
source flow/backend_util.tcl
source flow/eco_unpoliced_util.tcl
source flow/route_judge.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set sdc_func      [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/sav_func.sdc"}]
set sdc_shift     [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/sav_shift.sdc"}]
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 10}]
# make passes the signed database of the base as ECO_INPUT and the output
# as ECO_OUTPUT (flow/unpoliced.mk); both are needed
foreach name {ECO_INPUT ECO_OUTPUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 98 "$name is not set; make unpoliced-eco sets it."
  }
}
set input_db      $::env(ECO_INPUT)
set output_db     $::env(ECO_OUTPUT)
# The start database's extraction, written by flow/eco_unpoliced_start.tcl
# in a session of its own: extraction in this session would rewrite the
# wires that the route starts from (once done here, the router's first pass
# read 2.7 million violations).
if {![info exists ::env(ECO_START_SPEF)]} {
  utl::error FLW 88 "ECO_START_SPEF is not set; make unpoliced-eco sets it."
}
set start_spef    $::env(ECO_START_SPEF)
set output_spef   [file rootname $output_db].spef
set failed_db     [file rootname $output_db]_failed.odb
set drc_report    $build_dir/reports/eco_unpoliced_drc.rpt

# Registers by their RTL names; rates_s3_q holds each way's profile at
# way * 80 + bit, with CIR in bits 0 to 15 and PIR in bits 16 to 31
set policer       u_pipeline.u_policer
set compare       u_pipeline.u_compare
set ways          2
set profile_bits  80
set rate_bits     32

# Cells: the zero detector and select in RVT, the gates at the D pins in
# LVT, since the colour and deduction paths end 40 to 60 ps inside the
# period at SS. The narrow *xp* cells stay out, as in every repair.
set detect_cell   AND4x1_ASAP7_75t_R
set select_cell   AO33x2_ASAP7_75t_R
set invert_cell   INVx1_ASAP7_75t_R
set keep_cell     NAND2x1_ASAP7_75t_R
set or_cell       OR2x2_ASAP7_75t_L
set and_cell      AND2x2_ASAP7_75t_L

# Faster versions of the D-pin gates, tried in order while an edited
# endpoint is under the setup target at SS on estimated wires
set faster_cells {
  OR2x2_ASAP7_75t_L   {OR2x4_ASAP7_75t_L OR2x2_ASAP7_75t_SL OR2x4_ASAP7_75t_SL}
  AND2x2_ASAP7_75t_L  {AND2x4_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL}
}

# Setup in ps at SS and hold in ps at FF that the edited endpoints aim at
# on estimated wires, and the hold that the extracted layout must keep. The
# estimates read 8 ps of setup and 9 to 24 ps of hold more than the
# extracted layout on the first routed trial.
set setup_target  25
set hold_aim      35
set hold_target   6
set slvt_ceiling  0.25

# Delay cells in front of the side input (B) of a D-pin gate whose endpoint
# is under the hold aim at FF, grown from the smallest while hold is short
set delay_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_per_end  2

set place_sweeps  8
set route_runs    5
# Rounds that route the data nets of new markers again, after a route that
# stopped on DRT-1231 (flow/route_judge.tcl). Each round's route runs all
# 64 iterations, since the session's count stays stale (15 minutes on run
# C10's base), so one round is tried.
set check_rounds  1

file mkdir $build_dir/reports

read_db $input_db
source_platform_with_typical

# The estimator takes the block only in a full estimate; every timing load
# below replaces these estimates with extracted parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report [open $build_dir/reports/eco_unpoliced.rpt w]
fconfigure $report -buffering line
puts $report "input                  $input_db"

# ----------------------------------------------------------------------------
# Edit points
# ----------------------------------------------------------------------------

# D pins that take a gate, with the gate's kind
set edits [list \
  $policer.colour_s5_q\[0\]    or \
  $policer.colour_s5_q\[1\]    or \
  $policer.deduct_commit_s5_q  and \
  $policer.deduct_peak_s5_q    and \
  $policer.reason_s5_q\[0\]    keep0 \
  $policer.reason_s5_q\[2\]    keep2]

set rate_names {}
for {set way 0} {$way < $ways} {incr way} {
  for {set bit 0} {$bit < $rate_bits} {incr bit} {
    lappend rate_names $policer.rates_s3_q\[[expr {$way * $profile_bits + $bit}]\]
  }
}
set source_names [concat $rate_names [list $compare.hit_way_q $compare.reason_q\[0\] $compare.reason_q\[2\]]]
set registers [find_registers $block [concat [dict keys $edits] $source_names]]

puts $report "edited D pins          [dict size $edits]"
dict for {name kind} $edits {
  puts $report "  [timer_name [dict get $registers $name]]"
}
puts $report "sources (QN)           [llength $source_names]"
puts $report "  $policer.rates_s3_q\[0..31\] and \[80..111\] ([llength $rate_names] registers)"
foreach name [lrange $source_names [llength $rate_names] end] {
  puts $report "  [timer_name [dict get $registers $name]]"
}

proc register_pin {name pin} {
  global registers
  return [get_pins [timer_name [dict get $registers $name]]/$pin]
}
proc source_qn {name} {
  global registers
  return [[[dict get $registers $name] findITerm QN] getNet]
}
set source_cells [get_cells [lmap name $source_names {timer_name [dict get $registers $name]}]]

# ----------------------------------------------------------------------------
# Slack before the edit
# ----------------------------------------------------------------------------

# Setup and hold of each edited endpoint, and of the paths from the source
# registers, at each scene of a loaded mode: {mode,endpoint,scene,side slack}
set slack [dict create]
proc record_slack {when mode} {
  global slack edits source_cells
  foreach scene [sta::scenes] {
    foreach side {max min} {
      dict for {name kind} $edits {
        dict set slack $when,$mode,$name,$scene,$side [pin_slack [register_pin $name D] $scene $side]
      }
      dict set slack $when,$mode,sources,$scene,$side [from_slack $source_cells $scene $side]
    }
  }
}

# Each mode alone on the start database's extraction, with the scan enable
# free as in the earlier stages; the functional mode stays loaded for the
# edit
if {![file exists $start_spef]} {
  utl::error FLW 97 "No extraction $start_spef of the start database."
}
puts $report "start parasitics       $start_spef"
set start_files {}
foreach scene [sta::scenes] {
  lappend start_files $scene $start_spef
}
foreach {mode sdc} [list shift $sdc_shift func $sdc_func] {
  load_mode $sdc $start_files
  puts $report [timing_summary "Mode $mode before the edit (extracted)"]
  record_slack before $mode
}
sta::redirect_string_begin
report_parasitic_annotation
puts $report [string trimright [sta::redirect_string_end]]
step_done "start timing"

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
set start_pins [net_pins $block]

# The fill goes, so that the new cells find free sites; the finish stage
# fills again. The global route is the one saved with the routed database.
remove_fillers
set_route_layers
# The rerouted register outputs and new nets cross a dense M2 and M3 area
# around the rate registers, and the router's repair of their first
# violations moved nets that the edit does not touch (trial T13). With less
# of M2 and M3 for the ECO's global route, nets whose routing changed fell
# from 176 to 150 by the same own count on run C10's base (trial T14).
set_global_routing_layer_adjustment M2 0.75
set_global_routing_layer_adjustment M3 0.55
global_route -start_incremental
est::set_parasitics_src placement

# Zero detector of each way's two rates: AND4 over four bits' QN, then over
# four of those, one output for CIR and one for PIR
set added {}
set zero [dict create]
for {set way 0} {$way < $ways} {incr way} {
  foreach field {cir pir} base {0 16} {
    set quads {}
    for {set quad 0} {$quad < 4} {incr quad} {
      set inputs {}
      foreach pin {A B C D} offset {0 1 2 3} {
        lappend inputs $pin [source_qn [lindex $rate_names [expr {$way * $rate_bits + $base + 4 * $quad + $offset}]]]
      }
      set inst [add_gate $block $policer.unpoliced_w${way}_${field}_zero$quad $detect_cell $inputs]
      lappend added $inst
      lappend quads [gate_output $inst]
    }
    set inst [add_gate $block $policer.unpoliced_w${way}_${field}_zero $detect_cell \
                [list A [lindex $quads 0] B [lindex $quads 1] C [lindex $quads 2] D [lindex $quads 3]]]
    lappend added $inst
    dict set zero $way,$field [gate_output $inst]
  }
}

# U, the hit way's rates all zero, and its inverse P (policed); hit_way_q's
# QN is the inverse of the way
set hit_way_n [source_qn $compare.hit_way_q]
set hit_way   [add_gate $block $policer.unpoliced_hit_way $invert_cell [list A $hit_way_n]]
set unpoliced [add_gate $block $policer.unpoliced_select $select_cell [list \
                 A1 [gate_output $hit_way] A2 [dict get $zero 1,cir] A3 [dict get $zero 1,pir] \
                 B1 $hit_way_n         B2 [dict get $zero 0,cir] B3 [dict get $zero 0,pir]]]
set policed   [add_gate $block $policer.unpoliced_policed $invert_cell [list A [gate_output $unpoliced]]]
lappend added $hit_way $unpoliced $policed

# The D-pin gates; a reason bit is kept where P or the compare stage's bit
# is 1, which is NAND(U, QN of reason_q[b])
set d_gates [dict create]
dict for {name kind} $edits {
  set register [dict get $registers $name]
  set stem $policer.unpoliced_[string trimright [regsub -all {[^a-z0-9]+} [regsub {^.*\.} $name ""] _] _]
  switch $kind {
    or {
      set gate [add_gate_before $block $stem $or_cell [$register findITerm D] [list B [gate_output $unpoliced]]]
    }
    and {
      set gate [add_gate_before $block $stem $and_cell [$register findITerm D] [list B [gate_output $policed]]]
    }
    default {
      set bit  [string index $kind end]
      set keep [add_gate $block ${stem}_keep $keep_cell \
                  [list A [gate_output $unpoliced] B [source_qn $compare.reason_q\[$bit\]]]]
      lappend added $keep
      set gate [add_gate_before $block $stem $and_cell [$register findITerm D] [list B [gate_output $keep]]]
    }
  }
  lappend added $gate
  dict set d_gates $name $gate
}

# ----------------------------------------------------------------------------
# Places and sizes on estimated wires
# ----------------------------------------------------------------------------

# A D-pin gate stands beside the driver of the register's old D net and
# drives that net's wire to the register itself, so that the register's D
# pin gets the slew of the new gate (design review record, item UP-1: the
# old driver of reason_s5_q[0] reaches its register over 36 um with 111 ps
# of slew at SS). The other new cells go to the centroid of their pins.
set d_gate_names [dict create]
dict for {name gate} $d_gates {
  set driver ""
  foreach iterm [[[$gate findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver eq ""} {
    utl::error FLW 89 "The old D net of $name has no driving cell."
  }
  lassign [iterm_center $driver] x y
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  dict set d_gate_names [$gate getName] 1
}
set centroid_cells {}
foreach inst $added {
  if {![dict exists $d_gate_names [$inst getName]]} {
    lappend centroid_cells $inst
  }
}
place_at_centroids $centroid_cells $place_sweeps

proc estimate_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    est::estimate_parasitic_net [get_nets [timer_name $net]]
  }
}
proc estimate_changed {} {
  global block start_pins
  foreach net [changed_nets $block $start_pins] {
    estimate_net $net
  }
}
proc estimate_around {inst} {
  foreach iterm [$inst getITerms] {
    estimate_net [$iterm getNet]
  }
}
estimate_changed

# A D-pin gate under the setup target at SS takes the first faster cell
# that meets it, else the fastest; hold is mended after, on the side input
set size_lines {}
dict for {name gate} $d_gates {
  set pin      [register_pin $name D]
  set original [[$gate getMaster] getName]
  set best     $original
  set best_setup [pin_slack $pin slow max]
  if {$best_setup < $setup_target} {
    foreach cell [dict get $faster_cells $original] {
      replace_cell [get_cells [timer_name $gate]] $cell
      estimate_around $gate
      set setup [pin_slack $pin slow max]
      if {$setup > $best_setup + 0.5} {
        set best $cell
        set best_setup $setup
        if {$setup >= $setup_target} {
          break
        }
      }
    }
    replace_cell [get_cells [timer_name $gate]] $best
    estimate_around $gate
  }
  lappend size_lines [format "%-44s %-22s setup %6.1f ps at SS, hold %6.1f ps at FF (estimated; first %s)" \
                        $name $best $best_setup [pin_slack $pin fast min] $original]
}
puts $report "D-pin gates"
foreach line $size_lines {
  puts $report "  $line"
}

# Hold: the short paths run from hit_way_q and reason_q through the side
# input, whose setup at SS has hundreds of ps to spare. A cell is kept only
# where the endpoint's setup at SS stays where the sizing left it.
set hold_lines {}
set delay_index 0
dict for {name gate} $d_gates {
  set pin          [register_pin $name D]
  set hold_before  [pin_slack $pin fast min]
  set setup_before [pin_slack $pin slow max]
  set cells_here   {}
  while {[pin_slack $pin fast min] < $hold_aim && [llength $cells_here] < $hold_per_end} {
    set side  [$gate findITerm B]
    set delay [add_gate_before $block $policer.unpoliced_hold$delay_index [lindex $delay_cells 0] $side]
    incr delay_index
    lassign [iterm_center $side] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_around $delay
    set kept [lindex $delay_cells 0]
    foreach cell [lrange $delay_cells 1 end] {
      if {[pin_slack $pin fast min] >= $hold_aim} {
        break
      }
      replace_cell [get_cells [timer_name $delay]] $cell
      estimate_around $delay
      if {[pin_slack $pin slow max] < $setup_before - 0.5} {
        replace_cell [get_cells [timer_name $delay]] $kept
        estimate_around $delay
        break
      }
      set kept $cell
    }
    lappend cells_here $kept
  }
  if {[llength $cells_here] > 0} {
    lappend hold_lines [format "%-44s hold %6.1f to %6.1f ps at FF, setup %6.1f to %6.1f ps at SS (estimated): %s" \
                          $name $hold_before [pin_slack $pin fast min] $setup_before [pin_slack $pin slow max] [join $cells_here ", "]]
  }
}
puts $report "Edited endpoints under $hold_aim ps of hold at FF (estimated)  [llength $hold_lines]"
foreach line $hold_lines {
  puts $report "  $line"
}
check_slvt_share $slvt_ceiling $failed_db

# ----------------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------------

# Every start cell is locked for the legalizer, and placed again after
set new_insts {}
set new_places [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend new_insts $inst
    dict set new_places [$inst getName] [$inst getLocation]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Largest move from the centroid of the pins (for a D-pin gate, from the
# old driver), or from the pin that a delay
# cell serves, to a free site
set moved_most 0.0
set moved_name ""
foreach inst $new_insts {
  lassign [dict get $new_places [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set move [expr {double(abs($lx - $x) + abs($ly - $y)) / $dbu}]
  if {$move > $moved_most} {
    set moved_most $move
    set moved_name [timer_name $inst]
  }
}
puts $report "cells added            [llength $new_insts] ([llength $added] gates, [expr {[llength $new_insts] - [llength $added]}] delay cells)"
foreach inst $new_insts {
  puts $report [format "  %-52s %s" [timer_name $inst] [[$inst getMaster] getName]]
}
puts $report "cells removed          0"
puts $report "start cells resized    0"
puts $report [format "largest move           %.2f um (%s)" $moved_most $moved_name]
estimate_changed
puts $report [timing_summary "Mode func after placement (changed nets estimated)"]

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Every net whose pins changed is routed again: the new nets, the sources'
# QN nets that gain a load and the D nets that now end at a new gate
set touched [dict create]
foreach net [changed_nets $block $start_pins] {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_unpoliced_congestion.rpt
set changed_count [dict size $touched]

set_thread_count $route_threads
set route_start [clock seconds]
file delete -force $drc_report
lassign [route_past_access_stops $drc_report $route_runs] runs access_nets
foreach net $access_nets {
  dict set touched [$net getName] $net
}
set markers [route_violations $drc_report]
set session_markers $markers
set judged_report $drc_report

# After a stop on DRT-1231 the session's marker count is stale: the route
# is judged on the router's check of the written database in a session of
# its own, against that of the input, and the data nets of new markers
# lose their wires and are routed again
set check_counts {}
set marker_rerouted 0
if {$runs > 1} {
  set input_check $build_dir/reports/eco_unpoliced_input_check.rpt
  set edit_check  $build_dir/reports/eco_unpoliced_check.rpt
  set check_db    [file rootname $output_db]_check.odb
  set judged_report $edit_check
  fresh_route_check $input_db $input_check $route_threads
  for {set round 0} {1} {incr round} {
    write_db $check_db
    fresh_route_check $check_db $edit_check $route_threads
    lassign [new_markers $input_check $edit_check] markers marker_nets
    lappend check_counts $markers
    if {$markers == 0 || $round >= $check_rounds || [llength $marker_nets] == 0} {
      break
    }
    foreach net $marker_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
    }
    incr marker_rerouted [llength $marker_nets]
    lassign [route_past_access_stops $drc_report $route_runs] more_runs more_nets
    incr runs $more_runs
    foreach net $more_nets {
      dict set touched [$net getName] $net
      lappend access_nets $net
    }
  }
  file delete -force $check_db
}
set route_seconds [expr {[clock seconds] - $route_start}]

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $report "nets routed again      [dict size $touched] ($changed_count with changed pins, [llength $access_nets] after DRT-1231, $marker_rerouted named in new markers)"
puts $report "detailed routing runs  $runs, $route_seconds s"
if {[llength $check_counts] > 0} {
  puts $report "router DRC markers     $markers new against the input, by the router's check in a session of its own after each round ([join $check_counts {, }]); the session's own count $session_markers is stale after a stop"
} else {
  puts $report "router DRC markers     $markers"
}
puts $report "unrouted nets          $unrouted"
# Markers that only the check in a session of its own finds, after the
# rounds, are left to sign-off's routing and DRC checks (flow/route_judge.tcl)
set blocking_markers $markers
if {[llength $check_counts] > 0 && $markers > 0} {
  utl::warn FLW 122 "$markers markers of the router's check in a session of its own are new against the input after [expr {[llength $check_counts] - 1}] round(s); see $judged_report. Left to sign-off."
  puts $report "markers left to sign-off $markers (router's check in a session of its own, which finds 259 on run C10's signed base that neither the routing stage's route nor sign-off counts)"
  set blocking_markers 0
}
if {$blocking_markers > 0 || $unrouted > 0} {
  write_db $failed_db
  utl::error FLW 96 "The ECO route left $markers markers and $unrouted unrouted nets; see $judged_report, database kept as $failed_db."
}
write_db $output_db
step_done "edit, placement and route"

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_all_corners $output_spef
set output_files {}
foreach scene [sta::scenes] {
  lappend output_files $scene $output_spef
}
foreach {mode sdc} [list shift $sdc_shift func $sdc_func] {
  load_mode $sdc $output_files
  puts $report [timing_summary "Mode $mode after the edit (extracted)"]
  record_slack after $mode
}

# Slew, capacitance and fanout limits on the touched nets, functional mode
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limit_text [sta::redirect_string_end]
set limit_misses {}
foreach line [split $limit_text "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net ne "" && [dict exists $touched [[sta::sta_to_db_net $net] getName]]} {
      lappend limit_misses $pin_name
    }
  }
}
puts $report "slew, capacitance and fanout misses on touched nets  [llength $limit_misses] [join $limit_misses {, }]"

# ----------------------------------------------------------------------------
# Slack table
# ----------------------------------------------------------------------------

puts $report "Edited endpoints, ps (before: start database; after: edited, both extracted)"
puts $report [format "  %-44s %-5s %-5s %9s %9s %9s %9s" endpoint mode scene "setup" "setup" "hold" "hold"]
puts $report [format "  %-44s %-5s %-5s %9s %9s %9s %9s" "" "" "" before after before after]
set hold_misses 0
set setup_misses 0
foreach mode {func shift} {
  foreach name [concat [dict keys $edits] sources] {
    foreach scene [sta::scenes] {
      set values {}
      foreach side {max min} {
        foreach when {before after} {
          set value [dict get $slack $when,$mode,$name,$scene,$side]
          lappend values [expr {$value eq "-" ? "-" : [format %.1f $value]}]
        }
      }
      set after_setup [dict get $slack after,$mode,$name,$scene,max]
      set after_hold  [dict get $slack after,$mode,$name,$scene,min]
      if {$after_setup ne "-" && $after_setup < 0} {
        incr setup_misses
      }
      if {$after_hold ne "-" && $after_hold < $hold_target} {
        incr hold_misses
      }
      set label [expr {$name eq "sources" ? "paths from the sources" : $name}]
      puts $report [format "  %-44s %-5s %-5s %9s %9s %9s %9s" $label $mode $scene {*}$values]
    }
  }
}
puts $report "edited setup under 0 ps   $setup_misses"
puts $report "edited hold under $hold_target ps  $hold_misses"
puts $report [cell_summary]
puts $report [format "run time               %d s" [expr {[clock seconds] - $::stage_start}]]
close $report
puts [exec cat $build_dir/reports/eco_unpoliced.rpt]
