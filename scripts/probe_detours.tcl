# ============================================================================
# probe_detours.tcl
# Diagnostic probe: nets routed far beyond their pin span, by band region
# ============================================================================

# Not a check: it prints, for the signal nets of a database, how many run
# more than twice their pin span plus 20 um (and over 60 um), by the regions
# of the macro band that their pins lie in: the logic band above the
# macros, one region of the band (a channel between macros or an end of the
# band), two or more regions of the band (a net that must cross a macro),
# a band region and the logic band. A routed database is measured on its
# wires; with GROUTE=1 a clock tree stage's database is first routed
# globally as the routing stage does, and measured on its global route.
#
#   DB=build/sav/eco_final.odb openroad -no_init -exit scripts/probe_detours.tcl
#   DB=build/sav/6_cts.odb GROUTE=1 openroad -threads 4 -no_init -exit scripts/probe_detours.tcl

if {![info exists ::env(DB)]} {
  puts "probe_detours: DB is not set"
  exit 1
}
read_db $::env(DB)
source flow/settings.tcl
source flow/platform.tcl
source flow/backend_util.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set global [expr {[info exists ::env(GROUTE)] && $::env(GROUTE) eq "1"}]

# Routed length of each net in um: the wires, or the global route
set length [dict create]
if {$global} {
  set_route_layers
  pin_access
  global_route -allow_congestion
}
set table [file tempfile path]
close $table
report_wire_length -net [get_nets *] [expr {$global ? "-global_route" : "-detailed_route"}] -file $path
set channel [open $path r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(grt|drt):\s+(\S+)\s+([0-9.]+)} $line -> tool name value]} {
    dict set length $name $value
  }
}
close $channel
file delete $path
if {[dict size $length] == 0} {
  puts "probe_detours: no routed length was read"
  exit 1
}

# Regions of the band: the gaps between the macros along x, below the band top
set boxes [macro_boxes $block]
if {[llength $boxes] == 0} {
  puts "probe_detours: the database has no macro"
  exit 1
}
set die [$block getDieArea]
set band_top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set gaps {}
set edge [$die xMin]
foreach box [lsort -integer -index 0 $boxes] {
  lassign $box xmin ymin xmax ymax
  if {$xmin - $edge > $dbu / 2} {
    lappend gaps [list $edge $xmin]
  }
  set edge [expr {max($edge, $xmax)}]
}
lappend gaps [list $edge [$die xMax]]

proc region {x y} {
  global band_top gaps dbu
  if {$y > $band_top} {
    return logic
  }
  set index 0
  foreach gap $gaps {
    lassign $gap low high
    if {$x >= $low - $dbu && $x <= $high + $dbu} {
      return band$index
    }
    incr index
  }
  return macro
}

set counts [dict create]
set worst {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || ![dict exists $length [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set regions {}
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend regions [region $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set regions [lsort -unique $regions]
  set band [lsearch -all -inline -glob $regions band*]
  if {[llength $band] >= 2} {
    set class "between band regions"
  } elseif {[llength $band] == 1 && "logic" in $regions} {
    set class "band region and logic band"
  } elseif {[llength $band] == 1} {
    set class "one band region"
  } else {
    set class "logic band or ports"
  }
  set routed [dict get $length [$net getName]]
  dict incr counts "$class nets"
  if {$routed > 60 && $routed > 2 * $span + 20} {
    dict incr counts "$class detoured"
    lappend worst [list $routed $span [$net getName]]
  }
}

puts "probe_detours: [expr {$global ? "global route" : "routed wires"}] of $::env(DB)"
puts [format "band top %.2f um, band regions %s" [expr {$band_top / double($dbu)}] \
        [join [lmap gap $gaps {format "%.1f-%.1f" [expr {[lindex $gap 0] / double($dbu)}] [expr {[lindex $gap 1] / double($dbu)}]}] ", "]]
foreach class {"logic band or ports" "one band region" "band region and logic band" "between band regions"} {
  set nets [expr {[dict exists $counts "$class nets"] ? [dict get $counts "$class nets"] : 0}]
  set detoured [expr {[dict exists $counts "$class detoured"] ? [dict get $counts "$class detoured"] : 0}]
  puts [format "%-28s %6d nets, %5d over twice their span plus 20 um" $class $nets $detoured]
}
puts "longest against their span:"
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
  lassign $entry routed span name
  puts [format "  %-40s %6.1f um routed, %5.1f um span" $name $routed $span]
}
