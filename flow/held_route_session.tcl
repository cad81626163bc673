# ============================================================================
# held_route_session.tcl
# The route session of flow/held_route.tcl: routes the changed nets of a
# layout ECO with every other wire held
# ============================================================================

# Started by held_route (flow/held_route.tcl) with HELD_DEF (the edited
# block, the changed nets without wires), HELD_NETS (their names),
# HELD_RELEASE (nets that keep their wires as regular nets, which the
# router may move), HELD_REPLAY, HELD_DRC, HELD_END_ITER (the last
# iteration of the detailed route), HELD_RADIUS (um) and HELD_THREADS. The block is read from
# its DEF: making nets special in a block read from a database stops
# OpenROAD.

source flow/settings.tcl
source flow/backend_util.tcl
source flow/held_route.tcl

foreach name {HELD_DEF HELD_NETS HELD_RELEASE HELD_REPLAY HELD_DRC HELD_END_ITER HELD_RADIUS HELD_THREADS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 143 "$name is not set; held_route sets it."
  }
}

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform"}]
read_lef $platform_dir/sav_tech.lef
foreach lef {
  asap7sc7p5t_28_R_1x_220121a
  asap7sc7p5t_28_L_1x_220121a
  asap7sc7p5t_28_SL_1x_220121a
  fakeram7_256x256
  fakeram_256x128
} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

proc read_net_names {path block} {
  set nets [dict create]
  set channel [open $path r]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 144 "Held route session: no net $name in $::env(HELD_DEF)."
    }
    if {[$net isSpecial]} {
      utl::error FLW 144 "Held route session: net $name to be routed is special."
    }
    dict set nets $name $net
  }
  close $channel
  return $nets
}
set routed   [read_net_names $::env(HELD_NETS) $block]
set released [read_net_names $::env(HELD_RELEASE) $block]

# A released net keeps its wire; it is written back only if the route
# changes it
set released_steps [dict create]
dict for {name net} $released {
  if {[dict exists $routed $name]} {
    utl::error FLW 144 "Held route session: net $name is both routed and released."
  }
  dict set released_steps $name [expr {[$net getWire] eq "NULL" ? "" : [held_wire_steps [$net getWire]]}]
}

# Every other net with pins keeps its shapes as special wires
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [dict exists $released [$net getName]]} {
    continue
  }
  incr boxes [hold_net $net]
  incr held
}
dict for {name net} $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "held_route: [dict size $routed] nets to route, [dict size $released] released, $held nets held with $boxes special boxes"

set_route_layers
global_route -allow_congestion -verbose
set_thread_count $::env(HELD_THREADS)
detailed_route -output_drc $::env(HELD_DRC) -verbose 1 -droute_end_iter $::env(HELD_END_ITER)
set markers [route_violations $::env(HELD_DRC)]

# Held nets that the markers name, and held nets with a wire on M1 to M3
# within HELD_RADIUS of a marker, for the next round to release
set named  [dict create]
set dbu    [$block getDbUnitsPerMicron]
set radius [expr {round($::env(HELD_RADIUS) * $dbu)}]
set areas  {}
if {[file exists $::env(HELD_DRC)]} {
  set channel [open $::env(HELD_DRC) r]
  set text [read $channel]
  close $channel
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $routed $name]
        && ![dict exists $released $name] && [$net isSpecial]} {
      dict set named $name 1
    }
  }
  foreach {-> x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend areas [list [expr {round($x1 * $dbu) - $radius}] [expr {round($y1 * $dbu) - $radius}] \
                        [expr {round($x2 * $dbu) + $radius}] [expr {round($y2 * $dbu) + $radius}]]
  }
}
if {[llength $areas] > 0} {
  lassign [lindex $areas 0] ux1 uy1 ux2 uy2
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    set ux1 [expr {min($ux1, $x1)}]
    set uy1 [expr {min($uy1, $y1)}]
    set ux2 [expr {max($ux2, $x2)}]
    set uy2 [expr {max($uy2, $y2)}]
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $named $name]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set bx1 [$box xMin]
        set bx2 [$box xMax]
        if {$bx1 > $ux2 || $bx2 < $ux1} {
          continue
        }
        set by1 [$box yMin]
        set by2 [$box yMax]
        if {$by1 > $uy2 || $by2 < $uy1 || [[$box getTechLayer] getName] ni {M1 M2 M3}} {
          continue
        }
        foreach area $areas {
          lassign $area x1 y1 x2 y2
          if {$bx1 <= $x2 && $bx2 >= $x1 && $by1 <= $y2 && $by2 >= $y1} {
            dict set named $name 1
            break
          }
        }
      }
    }
  }
}

set channel [open $::env(HELD_REPLAY) w]
puts $channel "# Written by flow/held_route_session.tcl: encoder steps of the routed nets"
set unrouted 0
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  puts $channel [list held_wire $name [held_wire_steps $wire]]
}
set moved 0
dict for {name net} $released {
  set steps [expr {[$net getWire] eq "NULL" ? "" : [held_wire_steps [$net getWire]]}]
  if {$steps ne [dict get $released_steps $name]} {
    if {$steps eq ""} {
      utl::error FLW 145 "Held route session: released net $name lost its wire."
    }
    puts $channel [list held_wire $name $steps]
    incr moved
  }
}
close $channel
if {$unrouted > 0} {
  utl::error FLW 145 "Held route session: $unrouted of [dict size $routed] nets have no wire."
}
puts "held_route: done [list held $held boxes $boxes markers $markers released [dict size $released] moved $moved named [dict keys $named]]"
