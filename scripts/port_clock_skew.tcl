# ============================================================================
# port_clock_skew.tcl
# Clock insertion and skew at the port registers
# ============================================================================

# The port registers are the first register behind each input port and the
# last register ahead of each output port, along the arcs that the mode's
# case analysis leaves enabled.

proc fail {message} {
  puts "port_clock_skew: FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] timing_setup.tcl]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set data_pins  [all_registers -data_pins]
set clock_pins [all_registers -clock_pins]
foreach pin $data_pins {
  set is_data([get_full_name $pin]) 1
}
foreach pin $clock_pins {
  set is_clock_pin([get_full_name $pin]) 1
}

# Clock pin of each port register, grouped by port name without its bit
# index and by direction
set groups {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set group [regsub {\[\d+\]$} $name ""]
  foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
    if {![info exists is_data([get_full_name $pin])]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
      dict lappend groups "$group in" [get_full_name $clock_pin]
    }
  }
}
foreach port [all_outputs] {
  set name  [get_full_name $port]
  set group [regsub {\[\d+\]$} $name ""]
  foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
    if {[info exists is_clock_pin([get_full_name $pin])]} {
      dict lappend groups "$group out" [get_full_name $pin]
    }
  }
}
if {[dict size $groups] == 0} {
  fail "no port registers found in $design"
}

# ----------------------------------------------------------------------------
# Insertion delay at the clock pins, in ps
# ----------------------------------------------------------------------------

# Rising arrival at the clock pin: latest for setup, earliest for hold.
# Empty where no clock edge arrives.
proc insertion {pin} {
  set late  [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return {}
    }
  }
  return [list $early $late]
}

# A register behind a clock gate that case analysis holds open gets no
# clock edge in OpenSTA, so it is counted as untimed in this mode
set by_clock {}
set rows     {}
set untimed  0
dict for {group pins} $groups {
  set pins   [lsort -unique $pins]
  set clocks {}
  set early  {}
  set late   {}
  set missed 0
  foreach pin $pins {
    set names {}
    foreach clock [get_property [get_pins $pin] clocks] {
      lappend names [get_property $clock name]
    }
    set arrival [insertion $pin]
    if {[llength $names] == 0 || [llength $arrival] == 0} {
      incr missed
      continue
    }
    lassign $arrival low high
    lappend early $low
    lappend late  $high
    foreach clock [lsort -unique $names] {
      dict lappend by_clock $clock [list $pin $low $high]
      lappend clocks $clock
    }
  }
  incr untimed $missed
  if {[llength $early] == 0} {
    lappend rows [list $group - [llength $pins] $missed - -]
  } else {
    lappend rows [list $group [join [lsort -unique $clocks] ,] [llength $pins] $missed \
      [format %.1f [tcl::mathfunc::min {*}$early]] [format %.1f [tcl::mathfunc::max {*}$late]]]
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
puts "Port registers by clock: insertion delay at the clock pins in ps, skew"
puts "as the spread of the latest arrivals, and the largest distance from their mean"
puts [format "%-10s %8s %9s %9s %9s %9s %10s" clock registers earliest mean latest skew from_mean]
set zero_clocks {}
dict for {clock entries} $by_clock {
  set entries [lsort -unique -index 0 $entries]
  set lows  [lmap entry $entries {lindex $entry 1}]
  set highs [lmap entry $entries {lindex $entry 2}]
  set mean  [expr {[tcl::mathop::+ {*}$highs] / double([llength $highs])}]
  set low   [tcl::mathfunc::min {*}$lows]
  set high  [tcl::mathfunc::max {*}$highs]
  set far   0.0
  foreach value $highs {
    set far [expr {max($far, abs($value - $mean))}]
  }
  puts [format "%-10s %8d %9.1f %9.1f %9.1f %9.1f %10.1f" $clock [llength $entries] \
    $low $mean $high [expr {$high - [tcl::mathfunc::min {*}$highs]}] $far]
  if {$high <= 0.0} {
    lappend zero_clocks $clock
  }
}
puts ""
puts "Port registers by port group"
puts [format "%-22s %-14s %9s %8s %9s %9s" group clock registers untimed earliest latest]
foreach row [lsort -index 0 $rows] {
  lassign $row group clocks count missed low high
  puts [format "%-22s %-14s %9d %8d %9s %9s" $group $clocks $count $missed $low $high]
}
puts ""
puts "untimed port registers in this mode: $untimed"

# An ideal clock reads zero insertion, and its figures mean nothing
if {[llength $zero_clocks] > 0} {
  fail "no clock tree delay on [join $zero_clocks {, }]: the clocks are not propagated"
}
puts "port_clock_skew: REPORTED"
