# ============================================================================
# probe_grt_port_skew.tcl
# Diagnostic probe: port registers' clock arrival after a global route
# ============================================================================

# Not a check: it routes a clock tree stage's database globally, as the
# routing stage does, and prints for each clock, at the slow and the fast
# corner with global-route parasitics, sign-off's mean clock latency, the port
# registers' largest distances from it, and how many lie more than the
# specification's 55.6 ps from it. It judges a clock tree before the
# detailed route.
#
#   DB=build/sav/6_cts.odb openroad -no_init -exit scripts/probe_grt_port_skew.tcl

if {![info exists ::env(DB)]} {
  puts "probe_grt_port_skew: DB is not set"
  exit 1
}
read_db $::env(DB)
source flow/settings.tcl
source flow/platform.tcl
source flow/backend_util.tcl
set ::clock_tree_built 1
read_flow_constraints constraints/sav_func.sdc
set_route_layers
pin_access
global_route -allow_congestion
estimate_parasitics -global_routing
# The port registers as sign-off finds them, on the functional constraints
read_sdc constraints/sav_func.sdc
set limit 55.6
# Offsets from sign-off's mean (port_register_offsets): each register's
# latency midway between its early and late arrival, against the mean over
# all of the clock's registers
foreach corner {slow fast} {
set clocks [port_register_offsets $corner]
if {[dict size $clocks] == 0} {
  puts "probe_grt_port_skew: no port register found"
  exit 1
}
dict for {clock entries} $clocks {
  set high -1e9
  set low 1e9
  set latest ""
  set earliest ""
  set over 0
  foreach entry $entries {
    lassign $entry pin offset
    if {$offset > $high} {
      set high   $offset
      set latest [get_full_name $pin]
    }
    if {$offset < $low} {
      set low      $offset
      set earliest [get_full_name $pin]
    }
    if {abs($offset) > $limit} {
      incr over
    }
  }
  puts [format "%s %s: %d port registers, sign-off mean %.1f ps, latest %+.1f ps (%s), earliest %+.1f ps (%s), %d over %.1f ps" \
    $corner $clock [llength $entries] [mean_clock_arrival $clock $corner] $high $latest $low $earliest $over $limit]
}

# With LEAVES=N, the N latest and N earliest leaf nets of clk's port
# registers: mean offset, count, driver location and register group
if {[info exists ::env(LEAVES)] && [dict exists $clocks clk]} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set by_net [dict create]
  foreach entry [dict get $clocks clk] {
    lassign $entry pin offset
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_net [[$iterm getNet] getName] [list [[$iterm getInst] getName] $offset]
  }
  set rows {}
  dict for {name items} $by_net {
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [lindex $item 1]}]
    }
    lassign [[[[$block findNet $name] getFirstOutput] getInst] getLocation] x y
    set parent [clock_buffer_input [[[$block findNet $name] getFirstOutput] getInst]]
    set above [expr {$parent eq "NULL" || [$parent getFirstOutput] eq "NULL" ? "-" : [[[$parent getFirstOutput] getInst] getName]}]
    lappend rows [list [expr {$sum / [llength $items]}] $name [llength $items] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [regsub {\\?\[.*} [lindex $items 0 0] {}] $above]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set count [llength $rows]
  foreach row [concat [lrange $rows 0 [expr {$::env(LEAVES) - 1}]] [lrange $rows end-[expr {$::env(LEAVES) - 1}] end]] {
    puts [format "  %s %+6.1f %-28s %3d at %6.1f,%6.1f %-36s below %s" $corner {*}$row]
  }
}
}
