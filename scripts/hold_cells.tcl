# ============================================================================
# hold_cells.tcl
# Hold repair cells by endpoint, unit and cause
# ============================================================================

# Hold cells are told by name only: holdN from the resizer and
# holdbranch_N from the flow's own branch repair. Each is timed by the worst
# hold path through its output, in the one mode that this session loads.

proc fail {message} {
  puts "hold_cells: FAIL: $message"
  exit 1
}

set start [clock milliseconds]
source [file join [file dirname [info script]] timing_setup.tcl]

# Margin and the constraints' hold uncertainty, in ps
set hold_margin      [setting CHECK_HOLD_MARGIN 10]
set hold_uncertainty 8

proc is_hold {name} {
  return [regexp {^hold[0-9]+$|^holdbranch_[0-9]+$} $name]
}

proc loads_of {output} {
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  return [lmap iterm [[$output getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}

# ----------------------------------------------------------------------------
# Hold cells and their stage
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set hold_insts [lmap inst [$block getInsts] {if {[is_hold [$inst getName]]} {set inst} else continue}]
if {[llength $hold_insts] == 0} {
  fail "$design holds no hold cells"
}

# The clock-tree and routing stages name their hold cells alike, so a name
# present in the clock-tree database dates the cell to that stage
set cts_design [expr {[info exists ::env(CHECK_CTS_DESIGN)] ? $::env(CHECK_CTS_DESIGN) : ""}]
set cts_names  [dict create]
if {$cts_design ne ""} {
  if {![file isfile $cts_design]} {
    fail "$cts_design does not exist"
  }
  set cts_db [odb::dbDatabase_create]
  odb::read_db $cts_db $cts_design
  if {[$cts_db getChip] eq "NULL"} {
    fail "$cts_design holds no design"
  }
  foreach inst [[[$cts_db getChip] getBlock] getInsts] {
    dict set cts_names [$inst getName] 1
  }
  odb::dbDatabase_destroy $cts_db
}

# ----------------------------------------------------------------------------
# Endpoints, traced forward through buffers and hold cells
# ----------------------------------------------------------------------------

set kind_order {reset macro data scan register port logic}

proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  } elseif {![$master isSequential]} {
    return logic
  } elseif {$pin in {SI D}} {
    return [dict get {SI scan D data} $pin]
  } elseif {[regexp {RESET|SET|CLR|PRE|^[RS]N$} $pin]} {
    return reset
  }
  return register
}

# A unit is the hierarchy of an instance to two levels, leaving out
# generate loops
proc unit_of {name} {
  set levels [lrange [split [string map {\\ ""} $name] .] 0 end-1]
  set levels [lmap level $levels {if {[regexp {\[[0-9]+\]$} $level]} continue else {set level}}]
  return [expr {[llength $levels] == 0 ? "top" : [join [lrange $levels 0 1] .]}]
}

# The first kind of kind_order among the endpoints, that endpoint's unit,
# and the number of kinds
proc trace_endpoints {inst} {
  global kind_order
  set found [dict create]
  set queue [list $inst]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set queue  [lassign $queue current]
    set output [$current getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
      dict lappend found port top
    }
    foreach iterm [loads_of $output] {
      set load [$iterm getInst]
      if {[dict exists $seen [$load getName]]} {
        continue
      }
      dict set seen [$load getName] 1
      set master [$load getMaster]
      if {![$master isBlock] && ([is_hold [$load getName]] || [regexp {^(BUF|HB)} [$master getName]])} {
        lappend queue $load
      } else {
        dict lappend found [pin_kind $iterm] [unit_of [$load getName]]
      }
    }
  }
  foreach kind $kind_order {
    if {[dict exists $found $kind]} {
      return [list $kind [lindex [dict get $found $kind] 0] [dict size $found]]
    }
  }
  return {logic top 0}
}

# ----------------------------------------------------------------------------
# Worst hold path through each hold cell
# ----------------------------------------------------------------------------

# The JSON path report gives the arrival at every pin, in seconds
proc json_arrivals {text from to} {
  set first [string first "\"$from\": \[" $text]
  set last  [string first "\"$to\"" $text]
  if {$first < 0 || $last < $first} {
    return {}
  }
  set entries [regexp -all -inline {"instance": "([^"]*)"[^\}]*"arrival": ([-+.0-9e]+)} [string range $text $first $last]]
  return [lmap {match inst arrival} $entries {list $inst [expr {$arrival * 1e12}]}]
}

# Launch and capture clock arrival (capture with CRPR), data path less its
# hold cells, their delay, hold time and the uncertainty that is left
proc decompose {text name} {
  global hold_uncertainty
  set worst {none {}}
  foreach check [lrange [split [string map {"\"type\": \"" \x01} $text] \x01] 1 end] {
    set path [dict create]
    foreach key {data_arrival_time crpr margin required_time slack} {
      if {[regexp "\"$key\": (\[-+.0-9e\]+)" $check -> value]} {
        dict set path $key [expr {$value * 1e12}]
      }
    }
    set clock  [json_arrivals $check source_clock_path source_path]
    set data   [json_arrivals $check source_path target_clock]
    set target [json_arrivals $check target_clock_path data_arrival_time]
    if {[dict size $path] < 5 || [llength $data] == 0 || [llength $target] == 0} {
      return {error "path report without its arrivals"}
    }
    set launch [expr {[llength $clock] > 0 ? [lindex $clock end 1] : [lindex $data 0 1]}]
    set hold_delay 0.0
    set own ""
    foreach stage_in [lrange $data 0 end-1] stage_out [lrange $data 1 end] {
      if {[lindex $stage_in 0] eq [lindex $stage_out 0] && [is_hold [lindex $stage_in 0]]} {
        set delay [expr {[lindex $stage_out 1] - [lindex $stage_in 1]}]
        set hold_delay [expr {$hold_delay + $delay}]
        if {[lindex $stage_in 0] eq $name} {
          set own $delay
        }
      }
    }
    if {$own eq ""} {
      return {error "no arc of the cell on its path"}
    }
    set capture [expr {[lindex $target end 1] + [dict get $path crpr]}]
    set uncertainty [expr {[dict get $path required_time] - $capture - [dict get $path margin]}]
    if {abs($uncertainty - $hold_uncertainty) > 0.5} {
      return [list error [format "uncertainty %.1f ps, not %s ps" $uncertainty $hold_uncertainty]]
    }
    regexp {"endpoint": "([^"]*)/[^/"]*"} $check -> endpoint
    set data_path [expr {[dict get $path data_arrival_time] - $launch - $hold_delay}]
    set path [dict merge $path [dict create endpoint $endpoint own $own hold_delay $hold_delay \
      clock [expr {$capture - $launch}] data $data_path uncertainty $uncertainty]]
    if {[lindex $worst 0] eq "none" || [dict get $path slack] < [dict get [lindex $worst 1] slack]} {
      set worst [list path $path]
    }
  }
  return $worst
}

# Clocks that the SDC makes asynchronous share no period (STA-1010)
suppress_message STA 1010

set cells   [dict create]
set failed  {}
set no_path {}
foreach inst $hold_insts {
  set name [$inst getName]
  lassign [trace_endpoints $inst] kind unit kinds
  set stage [expr {$cts_design eq "" ? "all" : ([dict exists $cts_names $name] ? "cts" : "route")}]
  sta::redirect_string_begin
  report_checks -path_delay min -through [get_pins $name/[[[$inst getFirstOutput] getMTerm] getName]] -format json
  lassign [decompose [sta::redirect_string_end] $name] status path
  if {$status ne "path"} {
    set cause [expr {$status eq "error" ? "not decomposed" : "no hold path"}]
    if {$status eq "error"} {
      lappend failed "$name: $path"
    } else {
      lappend no_path $name
    }
    dict set cells $name [list $kind $unit $kinds $cause {} $stage]
    continue
  }

  # Slack before repair lacks the delay of every hold cell on the path
  set before [expr {[dict get $path slack] - [dict get $path hold_delay]}]
  set clock  [dict get $path clock]
  if {$before >= 0} {
    set cause "margin only"
  } elseif {$clock > 0 && $before + $clock >= 0} {
    set cause "clock difference"
  } elseif {$before + [dict get $path uncertainty] >= 0} {
    set cause uncertainty
  } else {
    set cause "short data path"
  }

  # Logic cells carry no hierarchy in their names, so a cell that feeds
  # logic takes the unit of its worst path's endpoint
  if {$unit eq "top"} {
    set unit [unit_of [dict get $path endpoint]]
  }
  dict set cells $name [list $kind $unit $kinds $cause $path $stage]
}

set total [llength $hold_insts]
if {[llength $failed] > 0.01 * $total} {
  fail "[llength $failed] of $total hold paths cannot be decomposed, such as [lindex $failed 0]"
}

# The kit's clock gate has unconditional CLK to GCLK arcs beside a falling
# one conditional on ENA or SE. With SE tied to 1 the timer disables the
# unconditional arcs, so in shift mode registers behind gates get no rising
# clock, and hold cells on their paths show no hold path.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  incr unclocked [expr {abs([get_property $pin arrival_min_rise]) > 1e20}]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Counts keyed by row and endpoint kind, with the kinds as columns and the
# rows in the order given, or else by count
proc print_table {title counts {rows {}}} {
  global kind_order
  set totals [dict create]
  dict for {key count} $counts {
    dict incr totals [lindex $key 0] $count
  }
  if {$rows eq ""} {
    set rows [dict keys [lsort -stride 2 -index 1 -integer -decreasing $totals]]
  }
  set present [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
  set columns [lmap kind $kind_order {if {$kind in $present} {set kind} else continue}]
  puts $title
  puts [format "  %-32s%s%8s" "" [join [lmap kind $columns {format %8s $kind}] ""] total]
  foreach row $rows {
    set counts_of_row [lmap kind $columns {expr {[dict exists $counts [list $row $kind]] ? [dict get $counts [list $row $kind]] : 0}}]
    puts [format "  %-32s%s%8d" $row [join [lmap count $counts_of_row {format %8d $count}] ""] [tcl::mathop::+ {*}$counts_of_row]]
  }
  puts ""
}

set tables  [dict create stage {} unit {} cause {} spare {}]
set figures [dict create]
set several 0
dict for {name cell} $cells {
  lassign $cell kind unit kinds cause path stage
  set bin "$stage $cause"
  if {$path ne ""} {
    set spare [expr {[dict get $path slack] - [dict get $path own]}]
    set bin "$stage [expr {$spare <= 0 ? "needed" : ($spare <= $hold_margin ? "0 to $hold_margin ps" : "over $hold_margin ps")}]"
    foreach field {clock data margin own} {
      dict lappend figures [list $cause $field] [dict get $path $field]
    }
  }
  foreach table {stage unit cause spare} row [list $stage $unit $cause $bin] {
    dict update tables $table counts {
      dict incr counts [list $row $kind]
    }
  }
  incr several [expr {$kinds > 1}]
}

set causes {"margin only" "clock difference" uncertainty "short data path" "no hold path" "not decomposed"}
set stages [expr {$cts_design eq "" ? "all" : "cts route"}]
set spare_rows {}
foreach stage $stages {
  foreach bin [concat needed [list "0 to $hold_margin ps" "over $hold_margin ps"] [lrange $causes 4 5]] {
    if {[llength [dict keys [dict get $tables spare] [list "$stage $bin" *]]] > 0} {
      lappend spare_rows "$stage $bin"
    }
  }
}

puts "design      $design"
puts "mode        $mode at corner $corner, $spef"
puts "hold cells  $total, $several of them with endpoints of more than one kind"
puts "kind        the first of [join $kind_order {, }] among the endpoints"
puts "unclocked   $unclocked register clock pins get no rising clock in this mode"
puts ""
print_table "Hold cells by stage and endpoint kind" [dict get $tables stage] $stages
print_table "Hold cells by unit of the endpoint" [dict get $tables unit]

puts "The cause is an estimate from the worst hold path through each cell, less the"
puts "delay of every hold cell on that path. Removing the cells would change loads"
puts "and wires, and each mode is judged alone."
print_table "Hold cells by cause of the miss before repair" [dict get $tables cause] $causes
puts [format "  %-32s%12s%12s%12s%12s" "median, ps" "clock diff" "data path" "hold time" "own delay"]
foreach cause [lrange $causes 0 3] {
  if {[dict exists $figures [list $cause own]]} {
    set medians [lmap field {clock data margin own} {
      set values [lsort -real [dict get $figures [list $cause $field]]]
      lindex $values [expr {[llength $values] / 2}]
    }]
    puts [format "  %-32s%12.1f%12.1f%12.1f%12.1f" $cause {*}$medians]
  }
}
puts ""

puts "Spare is the worst hold slack through a cell less its own delay, each cell judged alone."
print_table "Hold cells by spare hold" [dict get $tables spare] $spare_rows

# Hold cells in series, each the lone load of the one before, carry the
# same paths, so a series keeps the fewest cells, smallest delays removed
# first, that leave its least slack over the margin
set next_of [dict create]
set previous_of [dict create]
foreach inst $hold_insts {
  set loads [loads_of [$inst getFirstOutput]]
  set next [expr {[llength $loads] == 1 ? [[[lindex $loads 0] getInst] getName] : ""}]
  if {[is_hold $next] && [llength [[[$inst getFirstOutput] getNet] getBTerms]] == 0} {
    dict set next_of [$inst getName] $next
    dict set previous_of $next [$inst getName]
  }
}
set removable [dict create 0 0 $hold_margin 0]
dict for {name cell} $cells {
  if {[dict exists $previous_of $name]} {
    continue
  }
  set least 1e30
  set delays {}
  for {set current $name} {$current ne ""} {set current [expr {[dict exists $next_of $current] ? [dict get $next_of $current] : ""}]} {
    set path [lindex [dict get $cells $current] 4]
    if {$path ne ""} {
      set least [expr {min($least, [dict get $path slack])}]
      lappend delays [dict get $path own]
    }
  }
  foreach margin [dict keys $removable] {
    set freed 0.0
    foreach delay [lsort -real $delays] {
      if {$least - $freed - $delay <= $margin} {
        break
      }
      set freed [expr {$freed + $delay}]
      dict incr removable $margin
    }
  }
}
puts [format "removable, series shared   %d leaving hold over 0 ps, %d over %s ps" \
  [dict get $removable 0] [dict get $removable $hold_margin] $hold_margin]
puts ""

# Cells left out
if {[llength $no_path] > 0} {
  puts "no hold path through [llength $no_path] cells, such as [lrange $no_path 0 9]"
}
foreach entry $failed {
  puts "not decomposed  $entry"
}
puts [format "hold_cells: REPORTED in %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
