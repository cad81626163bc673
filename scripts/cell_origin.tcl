# ============================================================================
# cell_origin.tcl
# Standard cells by the flow stage that added them
# ============================================================================

# A cell belongs to the earliest stage from which its name is present in
# every later stage, and its kind follows the name that the adding command
# gives it. A name that fits no kind of its stage is reported unattributed.
# The last database is also searched for cells without a function, and,
# given extracted parasitics, its hold cells are timed at the fast corner.

proc fail {message} {
  puts "cell_origin: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design       [setting CHECK_DESIGN build/sav/eco_final.odb]
set stage_list   [setting CHECK_STAGES "final=$design"]
set spef         [setting CHECK_SPEF]
set sdc_files    [setting CHECK_SDC]
set platform_dir [setting PLATFORM_DIR build/platform]

# Hold margin of the routing stage's repair, in ps
set hold_margin  25

set stages {}
foreach entry $stage_list {
  if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $entry -> stage path]} {
    fail "stage $entry is not name=path"
  }
  if {![file isfile $path]} {
    fail "$path of stage $stage does not exist"
  }
  lappend stages $stage $path
}
if {[file normalize [lindex $stages end]] ne [file normalize $design]} {
  fail "the last stage [lindex $stages end] is not CHECK_DESIGN $design"
}

# ----------------------------------------------------------------------------
# Kinds by name
# ----------------------------------------------------------------------------

# Names given by the resizer (buffer_ports, repair_design, repair_timing),
# by the tree builder, and by the flow's own insertions
set kind_patterns {
  port_buffer   {^(input|output)[0-9]+$}
  electrical    {^(wire|load_slew|fanout|max_cap|max_length)[0-9]+$}
  setup         {^(rebuffer|split|clone|gate_clone)[0-9]*$}
  hold          {^hold[0-9]+$}
  hold_branch   {^holdbranch_[0-9]+$}
  long_net      {^longnet2?_[0-9]+$}
  clock_edit    {^(clkbuf_(regroup|early|late|port|sram|slew)_?|port_buffer_|delaybuf_slew)}
  clock_tree    {^(clkbuf_|delaybuf_|clkload)}
  scan          {^scan_(in|out)_gate_|^scan_tie_}
  tie           {^tie_(hi|lo)}
}
set kind_order {logic flop clock_gate buffer port_buffer electrical setup hold hold_branch long_net
                clock_tree clock_edit scan tie other}

proc physical_kind {master} {
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* [$master getName]]} {
    return taps
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    return [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
  }
  return ""
}

proc name_kind {name} {
  global kind_patterns
  foreach {kind pattern} $kind_patterns {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return other
}

proc cell_role {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  if {[string match INV* $master_name]} {
    return inverter
  }
  return ""
}

proc base_cell {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "" base
  return $base
}

# ----------------------------------------------------------------------------
# Instances of every stage
# ----------------------------------------------------------------------------

# Names are compared without escapes, since a netlist and a database escape
# bus brackets differently
set start        [clock milliseconds]
set cells_of     [dict create]
set master_area  [dict create]
set master_info  [dict create]
set stage_names  {}

foreach {stage path} $stages {
  lappend stage_names $stage
  set cells [dict create]
  if {[file extension $path] eq ".v"} {
    set channel [open $path]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($} $line -> master name]} {
        set name [string map {\\ ""} $name]
        dict set cells $name $master
      }
    }
    close $channel
  } else {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
      fail "$path holds no design"
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        set master_name [$master getName]
        if {![dict exists $master_info $master_name]} {
          dict set master_area $master_name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
          set physical [physical_kind $master]
          dict set master_info $master_name [list [$master isBlock] $physical \
            [expr {[$master isSequential] && ![string match ICG* $master_name]}] [string match ICG* $master_name]]
        }
      }
    }
    foreach inst [$block getInsts] {
      dict set cells [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]
    }
    odb::dbDatabase_destroy $db
  }
  dict set cells_of $stage $cells
}
set read_time [expr {([clock milliseconds] - $start) / 1000.0}]

foreach {stage path} $stages {
  dict for {name master} [dict get $cells_of $stage] {
    if {![dict exists $master_info $master]} {
      fail "master $master of $name in stage $stage is in no database's libraries"
    }
  }
}

# ----------------------------------------------------------------------------
# Origin of each cell of the last stage
# ----------------------------------------------------------------------------

set last       [lindex $stage_names end]
set last_cells [dict get $cells_of $last]
set first      [lindex $stage_names 0]
set has_netlist [expr {[file extension [lindex $stages 1]] eq ".v"}]

# Row key: stage and kind, or a physical kind
set rows     [dict create]
set origin_of [dict create]
proc add_row {key master changed} {
  global rows master_area
  if {![dict exists $rows $key]} {
    dict set rows $key {cells 0 buffers 0 inverters 0 area 0.0 resized 0 swapped 0}
  }
  set row  [dict get $rows $key]
  dict incr row cells
  set role [cell_role $master]
  if {$role eq "buffer"} {
    dict incr row buffers
  } elseif {$role eq "inverter"} {
    dict incr row inverters
  }
  dict set row area [expr {[dict get $row area] + [dict get $master_area $master]}]
  if {$changed ne ""} {
    dict incr row $changed
  }
  dict set rows $key $row
}

set physical_rows [dict create]
dict for {name master} $last_cells {
  lassign [dict get $master_info $master] is_block physical is_flop is_gate
  if {$is_block} {
    continue
  }
  set origin $last
  for {set index [expr {[llength $stage_names] - 2}]} {$index >= 0} {incr index -1} {
    if {![dict exists [dict get $cells_of [lindex $stage_names $index]] $name]} {
      break
    }
    set origin [lindex $stage_names $index]
  }
  set first_master [dict get [dict get $cells_of $origin] $name]
  set changed ""
  if {$first_master ne $master} {
    set changed [expr {[base_cell $first_master] eq [base_cell $master] ? "swapped" : "resized"}]
  }
  if {$physical ne ""} {
    add_row [list $origin $physical] $master $changed
    dict incr physical_rows $physical
    continue
  }
  set kind [name_kind $name]
  if {$kind eq "other"} {
    # Cells of the first stage by their function; other names of no known
    # command are left unattributed
    if {$origin eq $first} {
      if {$is_flop} {
        set kind flop
      } elseif {$is_gate} {
        set kind clock_gate
      } elseif {[cell_role $master] eq "buffer"} {
        set kind buffer
      } else {
        set kind logic
      }
    } else {
      set kind unattributed
    }
  }
  dict set origin_of $name [list $origin $kind]
  add_row [list $origin $kind] $master $changed
}

# ----------------------------------------------------------------------------
# Cells added, removed and changed from stage to stage
# ----------------------------------------------------------------------------

set steps {}
set previous ""
foreach stage $stage_names {
  set cells [dict get $cells_of $stage]
  set counted 0
  set buffers 0
  dict for {name master} $cells {
    lassign [dict get $master_info $master] is_block physical
    if {!$is_block && $physical eq ""} {
      incr counted
      if {[cell_role $master] eq "buffer"} {
        incr buffers
      }
    }
  }
  set added 0
  set removed 0
  set resized 0
  set swapped 0
  if {$previous ne ""} {
    set before [dict get $cells_of $previous]
    dict for {name master} $cells {
      if {[lindex [dict get $master_info $master] 1] ne ""} {
        continue
      }
      if {![dict exists $before $name]} {
        incr added
      } elseif {[dict get $before $name] ne $master} {
        incr [expr {[base_cell [dict get $before $name]] eq [base_cell $master] ? "swapped" : "resized"}]
      }
    }
    dict for {name master} $before {
      if {[lindex [dict get $master_info $master] 1] eq "" && ![dict exists $cells $name]} {
        incr removed
      }
    }
  }
  lappend steps [list $stage $counted $buffers $added $removed $resized $swapped]
  set previous $stage
}

# Synthesis buffers kept to the last stage
set synth_buffers 0
set synth_buffers_kept 0
if {$has_netlist} {
  dict for {name master} [dict get $cells_of $first] {
    if {[cell_role $master] eq "buffer"} {
      incr synth_buffers
      if {[dict exists $last_cells $name]} {
        incr synth_buffers_kept
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report of origins
# ----------------------------------------------------------------------------

puts "design        $design"
puts "stages        [join $stage_names { }]"
puts ""
puts [format "%-12s %8s %8s %8s %8s %8s %8s" stage cells buffers added removed resized "Vt swap"]
foreach step $steps {
  puts [format "%-12s %8d %8d %8s %8s %8s %8s" {*}$step]
}
puts ""

set total {cells 0 buffers 0 inverters 0 area 0.0}
puts [format "%-12s %-14s %8s %8s %8s %10s %8s %8s" origin kind cells buffers inverters "area um2" resized "Vt swap"]
foreach stage $stage_names {
  foreach kind [concat $kind_order unattributed] {
    if {![dict exists $rows [list $stage $kind]]} {
      continue
    }
    set row [dict get $rows [list $stage $kind]]
    puts [format "%-12s %-14s %8d %8d %8d %10.1f %8d %8d" $stage $kind \
      [dict get $row cells] [dict get $row buffers] [dict get $row inverters] [dict get $row area] \
      [dict get $row resized] [dict get $row swapped]]
    foreach field {cells buffers inverters} {
      dict incr total $field [dict get $row $field]
    }
    dict set total area [expr {[dict get $total area] + [dict get $row area]}]
  }
}
puts [format "%-12s %-14s %8d %8d %8d %10.1f" total "" \
  [dict get $total cells] [dict get $total buffers] [dict get $total inverters] [dict get $total area]]
puts ""
puts [format "%-12s %-14s %8s %10s" origin physical cells "area um2"]
foreach stage $stage_names {
  foreach kind {taps fill decap} {
    if {[dict exists $rows [list $stage $kind]]} {
      set row [dict get $rows [list $stage $kind]]
      puts [format "%-12s %-14s %8d %10.1f" $stage $kind [dict get $row cells] [dict get $row area]]
    }
  }
}
puts ""
if {$has_netlist} {
  puts [format "synthesis buffers  %d in the netlist, %d of them in %s" $synth_buffers $synth_buffers_kept $last]
}

# Buffers and inverters of the last stage by cell family
set families [dict create]
dict for {name master} $last_cells {
  if {[cell_role $master] ne ""} {
    regexp {^([A-Z]+)} $master -> family
    dict incr families $family
  }
}
puts "cell families      [lsort -stride 2 $families]"
puts [format "origins read      %.1f s" $read_time]
puts ""

# ----------------------------------------------------------------------------
# Cells without a function, on the last stage
# ----------------------------------------------------------------------------

read_db $design
set block [ord::get_db_block]

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc origin_label {name} {
  global origin_of
  set name [string map {\\ ""} $name]
  if {[dict exists $origin_of $name]} {
    return [join [dict get $origin_of $name] " "]
  }
  return "unknown"
}

# Buffer into a lone buffer, inverter into a lone inverter, and outputs
# that reach nothing
set buffer_pairs  [dict create]
set inverter_pairs [dict create]
set chain_starts  {}
set unloaded      [dict create]
set unloaded_examples {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_kind $master] ne ""} {
    continue
  }
  set output [signal_output $inst]
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads {}
  set ports 0
  if {$net ne "NULL"} {
    set loads [loads_of $net]
    set ports [llength [$net getBTerms]]
  }
  if {[llength $loads] == 0 && $ports == 0} {
    dict incr unloaded [origin_label [$inst getName]]
    if {[llength $unloaded_examples] < 5} {
      lappend unloaded_examples "[$inst getName] ([$master getName])"
    }
    continue
  }
  set role [cell_role [$master getName]]
  if {$role eq "" || [llength $loads] != 1 || $ports != 0} {
    continue
  }
  set load_inst [[lindex $loads 0] getInst]
  set load_role [cell_role [[$load_inst getMaster] getName]]
  set net_kind  [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  if {$role eq "buffer" && $load_role eq "buffer"} {
    dict incr buffer_pairs [list $net_kind [origin_label [$inst getName]] [origin_label [$load_inst getName]]]
  } elseif {$role eq "inverter" && $load_role eq "inverter"} {
    dict incr inverter_pairs [list $net_kind [origin_label [$inst getName]] [origin_label [$load_inst getName]]]
  }
}

# Chains of buffers, each driving the next alone, by length
set chain_lengths [dict create]
foreach inst [$block getInsts] {
  if {[cell_role [[$inst getMaster] getName]] ne "buffer"} {
    continue
  }
  # A chain starts where the input net is not a lone load of another buffer
  set input [signal_input $inst]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [cell_role [[[$driver getInst] getMaster] getName]] eq "buffer" \
        && [llength [loads_of $net]] == 1 && [llength [$net getBTerms]] == 0} {
      continue
    }
  }
  set length 1
  set current $inst
  while 1 {
    set output [signal_output $current]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set loads [loads_of [$output getNet]]
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] != 0} {
      break
    }
    set current [[lindex $loads 0] getInst]
    if {[cell_role [[$current getMaster] getName]] ne "buffer"} {
      break
    }
    incr length
  }
  if {$length > 1} {
    dict incr chain_lengths [expr {min($length, 5)}]
  }
}

# Buffers in series at the ports, and ports with more than one buffer
set port_series  [dict create]
set port_parallel 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set series 0
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [loads_of $net]
    set buffer_loads 0
    foreach load $loads {
      if {[cell_role [[[$load getInst] getMaster] getName]] eq "buffer"} {
        incr buffer_loads
      }
    }
    if {$buffer_loads > 1} {
      incr port_parallel
    }
    while {[llength $loads] == 1 && [cell_role [[[[lindex $loads 0] getInst] getMaster] getName]] eq "buffer"} {
      incr series
      set output [signal_output [[lindex $loads 0] getInst]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        break
      }
      set loads [loads_of [$output getNet]]
    }
    dict incr port_series [list input [expr {min($series, 3)}]]
  } else {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [cell_role [[[$driver getInst] getMaster] getName]] eq "buffer"} {
      incr series
      set input [signal_input [$driver getInst]]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [loads_of [$input getNet]]] != 1} {
        break
      }
      set driver [[$input getNet] getFirstOutput]
    }
    dict incr port_series [list output [expr {min($series, 3)}]]
  }
}

puts [format "%-8s %-36s %-36s %8s" net driver load pairs]
puts "buffer into a lone buffer"
foreach key [lsort [dict keys $buffer_pairs]] {
  puts [format "%-8s %-36s %-36s %8d" {*}$key [dict get $buffer_pairs $key]]
}
puts "inverter into a lone inverter"
foreach key [lsort [dict keys $inverter_pairs]] {
  puts [format "%-8s %-36s %-36s %8d" {*}$key [dict get $inverter_pairs $key]]
}
puts ""
puts "buffer chains by length (5 is 5 or more)  [lsort -stride 2 -integer $chain_lengths]"
puts "ports by buffers in series (3 is 3 or more)  [lsort -stride 2 $port_series]"
puts "input ports with more than one buffer load  $port_parallel"
puts "cells whose output reaches nothing, by origin"
dict for {key count} $unloaded {
  puts [format "  %-40s %8d" $key $count]
}
foreach example $unloaded_examples {
  puts "  such as $example"
}
puts ""

# ----------------------------------------------------------------------------
# Hold cells at the fast corner
# ----------------------------------------------------------------------------

# A hold cell has spare delay in a mode when the worst hold slack through
# its output exceeds its own delay, and the least over the modes counts.
# Each cell is judged alone here, as if its neighbours stayed.
if {$spef eq "" || $sdc_files eq ""} {
  puts "hold cells not timed: CHECK_SPEF and CHECK_SDC are not both set"
  puts [format "cell_origin: REPORTED in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
  exit 0
}

suppress_message STA 1212
suppress_message STA 1111
foreach lib [lsort [glob $platform_dir/lib/asap7sc7p5t_*_FF_*.lib]] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/fakeram7_256x256.lib
read_liberty $platform_dir/lib/fakeram_256x128.lib

set hold_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $origin_of $name] && [lindex [dict get $origin_of $name] 1] in {hold hold_branch}} {
    lappend hold_insts $inst
  }
}

# Unconstrained pins read as infinite slack or arrival
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set spare_of [dict create]
set timing_of [dict create]
set delays {}
set mode_index 0
foreach sdc $sdc_files {
  if {$mode_index > 0} {
    sta::clear_sta
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach inst $hold_insts {
    set name   [$inst getName]
    set in_pin  [get_pins $name/[[[signal_input $inst] getMTerm] getName]]
    set out_pin [get_pins $name/[[[signal_output $inst] getMTerm] getName]]
    set slack  [get_property $out_pin slack_min]
    set delay  ""
    foreach edge {rise fall} {
      set out_arrival [get_property $out_pin arrival_min_$edge]
      set in_arrival  [get_property $in_pin arrival_min_$edge]
      if {[finite $out_arrival] && [finite $in_arrival]} {
        set step [expr {$out_arrival - $in_arrival}]
        set delay [expr {$delay eq "" ? $step : min($delay, $step)}]
      }
    }
    if {[finite $slack] && $delay ne ""} {
      set spare [expr {$slack - $delay}]
      lappend delays $delay
      if {![dict exists $timing_of $name]} {
        dict set timing_of $name [list $slack $delay]
      } else {
        lassign [dict get $timing_of $name] least_slack most_delay
        dict set timing_of $name [list [expr {min($least_slack, $slack)}] [expr {max($most_delay, $delay)}]]
      }
    } else {
      set spare 1e30
    }
    if {![dict exists $spare_of $name] || $spare < [dict get $spare_of $name]} {
      dict set spare_of $name $spare
    }
  }
  incr mode_index
}

set spare_by_origin [dict create]
dict for {name spare} $spare_of {
  if {$spare > 1e20} {
    set bin untimed
  } elseif {$spare > $hold_margin} {
    set bin over_margin
  } elseif {$spare > 0} {
    set bin over_zero
  } else {
    set bin needed
  }
  dict incr spare_by_origin [list [origin_label $name] $bin]
}

puts "hold cells timed at the fast corner in [llength $sdc_files] mode(s), $spef"
set delays [lsort -real $delays]
if {[llength $delays] > 0} {
  puts [format "hold cell delay    %.1f ps least, %.1f ps median, %.1f ps most" \
    [lindex $delays 0] [lindex $delays [expr {[llength $delays] / 2}]] [lindex $delays end]]
}
puts [format "%-24s %-14s %8s" origin "spare delay" cells]
foreach key [lsort [dict keys $spare_by_origin]] {
  lassign $key origin bin
  set label [dict get {untimed "no hold path" over_margin "> $hold_margin ps" over_zero "0 to $hold_margin ps" needed "needed"} $bin]
  puts [format "%-24s %-14s %8d" $origin [subst $label] [dict get $spare_by_origin $key]]
}

# Hold cells in series, each the lone load of the one before, carry the
# same paths, so their spare delay is shared: a series keeps the fewest of
# its cells, smallest delays removed first, that leave its least slack
# over the margin.
set hold_names [dict create]
foreach inst $hold_insts {
  dict set hold_names [$inst getName] 1
}
proc next_in_series {inst} {
  global hold_names
  set output [signal_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
    return NULL
  }
  set loads [loads_of [$output getNet]]
  if {[llength $loads] != 1 || ![dict exists $hold_names [[[lindex $loads 0] getInst] getName]]} {
    return NULL
  }
  return [[lindex $loads 0] getInst]
}
set in_series [dict create]
foreach inst $hold_insts {
  set next [next_in_series $inst]
  if {$next ne "NULL"} {
    dict set in_series [$next getName] 1
  }
}
set series_lengths [dict create]
set removable [dict create 0 0 $hold_margin 0]
set untimed_hold 0
foreach inst $hold_insts {
  if {[dict exists $in_series [$inst getName]]} {
    continue
  }
  set members {}
  for {set current $inst} {$current ne "NULL"} {set current [next_in_series $current]} {
    lappend members [$current getName]
  }
  dict incr series_lengths [expr {min([llength $members], 4)}]
  set least 1e30
  set member_delays {}
  foreach name $members {
    if {[dict exists $timing_of $name]} {
      lassign [dict get $timing_of $name] slack delay
      set least [expr {min($least, $slack)}]
      lappend member_delays $delay
    }
  }
  if {[llength $member_delays] == 0} {
    incr untimed_hold [llength $members]
    continue
  }
  foreach margin [dict keys $removable] {
    set freed 0.0
    foreach delay [lsort -real $member_delays] {
      if {$least - $freed - $delay <= $margin} {
        break
      }
      set freed [expr {$freed + $delay}]
      dict incr removable $margin
    }
  }
}
puts "hold cells in series by length (4 is 4 or more)  [lsort -stride 2 -integer $series_lengths]"
puts [format "removable, series shared  %d leaving hold over 0 ps, %d over %d ps, %d on no hold path" \
  [dict get $removable 0] [dict get $removable $hold_margin] $hold_margin $untimed_hold]
puts [format "cell_origin: REPORTED in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
