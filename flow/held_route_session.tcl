# ============================================================================
# held_route_session.tcl
# The route session of flow/held_route.tcl: routes the changed nets of a
# layout ECO with every other wire held
# ============================================================================

# Started by held_route (flow/held_route.tcl) with HELD_DEF (the edited
# block, the changed nets without wires), HELD_NETS (their names),
# HELD_REPLAY, HELD_DRC and HELD_THREADS. The block is read from its DEF:
# making nets special in a block read from a database stops OpenROAD.

source flow/settings.tcl
source flow/backend_util.tcl
source flow/held_route.tcl

foreach name {HELD_DEF HELD_NETS HELD_REPLAY HELD_DRC HELD_THREADS} {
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

set routed [dict create]
set channel [open $::env(HELD_NETS) r]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 144 "Held route session: no net $name in $::env(HELD_DEF)."
  }
  if {[$net isSpecial]} {
    utl::error FLW 144 "Held route session: net $name to be routed is special."
  }
  dict set routed $name $net
}
close $channel

# Every other net with pins keeps its shapes as special wires
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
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
puts "held_route: [dict size $routed] nets to route, $held nets held with $boxes special boxes"

set_route_layers
global_route -allow_congestion -verbose
set_thread_count $::env(HELD_THREADS)
detailed_route -output_drc $::env(HELD_DRC) -verbose 1
set markers [route_violations $::env(HELD_DRC)]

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
close $channel
if {$unrouted > 0} {
  utl::error FLW 145 "Held route session: $unrouted of [dict size $routed] nets have no wire."
}
puts "held_route: done [list held $held boxes $boxes markers $markers]"
