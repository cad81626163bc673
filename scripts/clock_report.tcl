# ============================================================================
# clock_report.tcl
# Clock tree latency, skew and depth by clock
# ============================================================================

proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

set start [clock seconds]

# With CHECK_SPEF=placement, the placement estimate replaces read_spef in
# timing_setup.tcl, and the database stands in for the SPEF file that it
# looks for. The clock tree stage estimates its clock wires on M5.
set estimated [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) eq "placement"}]
if {$estimated} {
  if {![info exists ::env(CHECK_DESIGN)]} {
    fail "CHECK_SPEF=placement needs CHECK_DESIGN"
  }
  set ::env(CHECK_SPEF) $::env(CHECK_DESIGN)
  rename read_spef read_spef_file
  proc read_spef {args} {
    source $::platform_dir/sav_rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

source [file join [file dirname [info script]] timing_setup.tcl]

set block       [ord::get_db_block]
set clock_names {clk ring_clk}
set skew_kinds  {clkbuf_early_* early clkbuf_late_* late}
set reached     {}

# ----------------------------------------------------------------------------
# Arrivals and their spread
# ----------------------------------------------------------------------------

# Rising arrival at a pin in ps, the latest or with min the earliest. A pin
# that the clock does not reach, or reaches with no finite arrival, stops
# the report.
proc arrival {pin clock {side max}} {
  set object [get_pins $pin]
  set names  [lmap item [get_property $object clocks] {get_property $item name}]
  set pin    [get_full_name $object]
  if {$clock ni $names} {
    fail "$pin is on the tree of $clock but carries the clocks {$names}"
  }
  set value [get_property $object arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "$pin has no finite arrival of $clock ($value)"
  }
  return $value
}

# Count, minimum, mean and maximum of {value name} pairs, and the names at
# the minimum and the maximum
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set values [lmap entry $entries {lindex $entry 0}]
  set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $entries] [lindex $sorted 0 0] $mean [lindex $sorted end 0] \
    [lindex $sorted 0 1] [lindex $sorted end 1]]
}

proc spread_row {label entries} {
  if {[llength $entries] == 0} {
    return [format "%-24s %7d %9s %9s %9s %9s" $label 0 - - - -]
  }
  lassign [spread $entries] count low mean high
  return [format "%-24s %7d %9.1f %9.1f %9.1f %9.1f" $label $count $low $mean $high [expr {$high - $low}]]
}

# Header
puts "design      $design"
puts "parasitics  [expr {$estimated ? "placement estimate" : $spef}]"
puts "mode        $mode ($sdc)"
puts "corner      $corner"

foreach clock $clock_names {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "$sdc defines no clock $clock"
  }
}

foreach clock $clock_names {
  # --------------------------------------------------------------------------
  # Tree from the clock port
  # --------------------------------------------------------------------------

  # Each net carries the cells above it, the last clock gate above it and the
  # kind of useful-skew buffer above it. Registers, clock gates and macros
  # are found by their clock pins, and every other cell passes the clock on.
  # A register is kept as its latest arrival, name, depth, gate, skew kind
  # and earliest arrival.
  set port  [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock $clock has no net at port $port"
  }
  set queue     [list [list [$bterm getNet] 0 "" ""]]
  set seen      {}
  set registers {}
  set gates     {}
  set macros    {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth gate skew
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$inst getName]
      set term   [[$iterm getMTerm] getName]
      set label  [string map {\\ ""} $name]
      if {[string match ICG* [$master getName]]} {
        if {$term ne "CLK"} {
          continue
        }
        lappend gates [list [arrival $name/$term $clock] $label $depth]
        set next_gate $label
      } elseif {[$master isBlock]} {
        if {$term eq "clk"} {
          lappend macros [list [arrival $name/$term $clock] $label $depth]
          dict set reached $label/$term 1
        }
        continue
      } elseif {[$master isSequential]} {
        if {[get_property [get_pins $name/$term] is_register_clock]} {
          lappend registers [list [arrival $name/$term $clock] $label $depth $gate $skew \
            [arrival $name/$term $clock min]]
          dict set reached $label/$term 1
        }
        continue
      } else {
        set next_gate $gate
      }
      set next_skew $skew
      foreach {pattern kind} $skew_kinds {
        if {[string match $pattern $label]} {
          set next_skew $kind
        }
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}] $next_gate $next_skew]
        }
      }
    }
  }
  if {[llength $registers] == 0} {
    fail "no registers found on the tree of $clock from port $port"
  }

  # --------------------------------------------------------------------------
  # Latency
  # --------------------------------------------------------------------------

  # Registers by useful skew
  set plain {}
  set early {}
  set late  {}
  foreach register $registers {
    lassign $register value label depth gate skew
    switch -- $skew {
      early   { lappend early [list $value $label] }
      late    { lappend late  [list $value $label] }
      default { lappend plain [list $value $label] }
    }
  }
  set all [lmap register $registers {lrange $register 0 1}]

  puts ""
  puts "== Clock $clock from port $port"
  puts ""
  puts "Latest rising arrival at the clock pins, in ps"
  puts [format "%-24s %7s %9s %9s %9s %9s" pins count min mean max skew]
  puts [spread_row registers $all]
  puts [spread_row "  not skewed on purpose" $plain]
  puts [spread_row "  skewed on purpose" [concat $early $late]]
  puts [spread_row "    early" $early]
  puts [spread_row "    late" $late]
  puts [spread_row "clock gates" [lmap gate $gates {lrange $gate 0 1}]]
  puts [spread_row "macros" [lmap macro $macros {lrange $macro 0 1}]]

  # Registers at the extremes
  puts ""
  lassign [spread $all] count low mean high low_name high_name
  puts [format "%-24s %9.1f  %s" "earliest register" $low $low_name]
  puts [format "%-24s %9.1f  %s" "latest register" $high $high_name]
  if {[llength $plain] > 0} {
    lassign [spread $plain] count low mean high low_name high_name
    puts [format "%-24s %9.1f  %s" "earliest not skewed" $low $low_name]
    puts [format "%-24s %9.1f  %s" "latest not skewed" $high $high_name]
  }

  # Sign-off's mean arrival lies midway between the early and late arrivals
  set middle [lmap register $registers {expr {([lindex $register 0] + [lindex $register 5]) / 2.0}}]
  puts [format "%-24s %9.1f" "mean of early and late" [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]

  # --------------------------------------------------------------------------
  # Depth
  # --------------------------------------------------------------------------

  set depths {}
  foreach register $registers {
    lassign $register value label depth gate
    dict incr depths $depth,all
    dict incr depths $depth,[expr {$gate eq "" ? "open" : "gated"}]
  }
  puts ""
  puts "Cells from the port to each register (buffers, inverters and clock gates)"
  puts [format "%-6s %9s %14s %9s" depth registers "behind a gate" ungated]
  foreach depth [lsort -integer -unique [lmap register $registers {lindex $register 2}]] {
    set counts [lmap kind {all gated open} {expr {[dict exists $depths $depth,$kind] ? [dict get $depths $depth,$kind] : 0}}]
    puts [format "%-6d %9d %14d %9d" $depth {*}$counts]
  }

  # --------------------------------------------------------------------------
  # Clock gates and macros
  # --------------------------------------------------------------------------

  # A gate's registers are those that it is the last gate above
  set loads {}
  foreach register $registers {
    dict incr loads [lindex $register 3]
  }
  if {[llength $gates] > 0} {
    puts ""
    puts "Clock gates: latest rising arrival at CLK in ps, cells above it, registers below it"
    puts [format "%-56s %9s %6s %9s" gate arrival depth registers]
    foreach entry [lsort -dictionary -index 1 $gates] {
      lassign $entry value label depth
      set count [expr {[dict exists $loads $label] ? [dict get $loads $label] : 0}]
      puts [format "%-56s %9.1f %6d %9d" $label $value $depth $count]
    }
  }
  if {[llength $macros] > 0} {
    puts ""
    puts "Macro clock pins: latest rising arrival at clk in ps, cells above it"
    puts [format "%-56s %9s %6s" macro arrival depth]
    foreach entry [lsort -dictionary -index 1 $macros] {
      lassign $entry value label depth
      puts [format "%-56s %9.1f %6d" $label $value $depth]
    }
  }
}

# Every register clock pin that the timer knows lies on one of the trees
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed] > 0} {
  fail "[llength $missed] register clock pins lie on no tree from a clock port, such as [lrange $missed 0 2]"
}

puts ""
puts "clock_report: REPORTED in [expr {[clock seconds] - $start}] s"
