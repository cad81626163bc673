# ============================================================================
# clock_slew.tcl
# Slew at every clock tree pin against the SDC limit
# ============================================================================

proc fail {message} {
  puts "clock_slew: FAIL: $message"
  exit 1
}

# Clock-path limits as the SDC sets them, by clock name, in the SDC's unit.
# The command is wrapped while the SDC is read, so that limits set through
# variables or loops are seen as the tool sees them.
set clock_limits {}

rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_limits
  set flags {}
  set words {}
  foreach word $args {
    if {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend words $word
    }
  }
  if {"-clock_path" in $flags} {
    lassign $words value objects
    foreach clock [get_clocks $objects] {
      set name [get_property $clock name]
      if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
        dict set clock_limits $name $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] timing_setup.tcl]

if {[dict size $clock_limits] == 0} {
  fail "$sdc sets no set_max_transition -clock_path limit"
}

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------

# The trees traced in the netlist from the clock ports: buffer, inverter,
# clock gate and multiplexer pins, down to register and macro clock pins.
# Clock gates pass from CLK to GCLK; other registers and macros end a tree.
set block [ord::get_db_block]
set tree  {}
set nets  {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
}
set seen {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    dict set tree $name 1
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        dict set tree [string map {\\ ""} "[$inst getName]/[[$output getMTerm] getName]"] 1
        lappend nets [$output getNet]
      }
    }
  }
}
if {[dict size $tree] == 0} {
  fail "no clock tree found from the clock ports of $design"
}

# Slew at each tree pin, and at any other pin that carries a clock. A pin
# that no clock reaches in this mode, such as one behind a clock gate that
# case analysis holds open, is counted apart.
set checked  {}
set worst    {}
set over     {}
set untimed  0
foreach pin [get_pins -hierarchical *] {
  set clocks  [get_property $pin clocks]
  set in_tree [dict exists $tree [get_full_name $pin]]
  if {[llength $clocks] == 0} {
    if {$in_tree} {
      incr untimed
    }
    continue
  }
  set slew [get_property $pin slew_max]
  foreach clock $clocks {
    set name [get_property $clock name]
    if {![dict exists $clock_limits $name]} {
      continue
    }
    set limit [dict get $clock_limits $name]
    dict incr checked $name
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
    if {$slew > $limit} {
      lappend over [list $slew $limit $name [get_full_name $pin]]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "design      $design"
puts "parasitics  $spef"
puts "mode        $mode ($sdc)"
puts "corner      $corner"
puts ""
puts "Slew at the clock tree pins, in the SDC's time unit"
puts [format "%-10s %6s %9s %9s  %s" clock pins limit worst "worst pin"]
dict for {name limit} $clock_limits {
  if {![dict exists $checked $name]} {
    fail "clock $name has a limit but no tree pins"
  }
  lassign [dict get $worst $name] slew pin
  puts [format "%-10s %6d %9.1f %9.1f  %s" $name [dict get $checked $name] $limit $slew $pin]
}

puts [format "tree pins   %d, of which %d carry no clock in this mode" [dict size $tree] $untimed]

if {[llength $over] > 0} {
  puts ""
  puts "Pins over the limit, worst first"
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $entry slew limit name pin
    puts [format "  %9.1f > %-7.1f %-10s %s" $slew $limit $name $pin]
  }
  fail "[llength $over] clock tree pins are over their slew limit in mode $mode at $corner"
}
puts "clock_slew: PASS"
