# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
if {![file exists $database]} {
  utl::error CHK 1 "No database at $database."
}
read_db $database

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# The only signal input of a buffer or inverter, else NULL
proc buffer_input {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return NULL
  }
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# The port or register that drives a net through buffers and inverters, as
# {port BTERM} or {register INST}; with through_gates, through clock gates too
proc source_of {net {through_gates 0}} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list port [lindex $bterms 0]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {$through_gates && [string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      return [list register $inst]
    }
    set input [buffer_input $inst]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc clock_of {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet] 1] kind root
  if {$kind ne "port"} {
    return ""
  }
  return [$root getName]
}

# Scan inputs and scan output ports that a net reaches through buffers, as
# {flop INST} or {port BTERM}
proc scan_successors {net} {
  global block scan_out_port scan_out_gate_cell scan_gate_data scan_gate_enable scan_gate_output test_mode_port
  set found {}
  set nets  [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match $scan_out_port* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] getName] eq $scan_out_gate_cell && [[$iterm getMTerm] getName] eq $scan_gate_data} {
        # A scan input or output gate passes the chain only with its enable on
        # test_mode; a gate of the logic or one enabled otherwise ends it
        set enable [[$inst findITerm $scan_gate_enable] getNet]
        set output [[$inst findITerm $scan_gate_output] getNet]
        if {$enable ne "NULL" && [[$block findBTerm $test_mode_port] getNet] eq $enable && $output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[buffer_input $inst] ne "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $aspect_ratio) > $aspect_tolerance * $aspect_ratio} {
  fail [format "die aspect %.3f is not %.2f within %.0f %%" $aspect $aspect_ratio [expr {100.0 * $aspect_tolerance}]]
}

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used   [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization_now [expr {$used / ([$core dx] * double([$core dy]))}]
if {$utilization_now < $utilization_floor || $utilization_now > $utilization_ceiling} {
  fail [format "utilization %.1f %% lies outside %.1f to %.1f %%" [expr {100.0 * $utilization_now}] \
    [expr {100.0 * $utilization_floor}] [expr {100.0 * $utilization_ceiling}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set claimed  {}
set previous ""
set band_top [$core yMin]
foreach {table master_name pattern channel} $macro_pairs {
  set pair {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] && $inst ni $claimed} {
      lappend pair $inst
    }
  }
  if {[llength $pair] != 2} {
    fail "$table pair has [llength $pair] macros"
    continue
  }
  set claimed [concat $claimed $pair]

  # West macro mirrored, east macro upright, pin edges facing the channel
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
  lassign $pair west east
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "$table pair is [$west getOrient] and [$east getOrient], not MY and R0"
  }
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap < $channel - 0.01} {
    fail [format "%s channel is %.2f um, below %.2f um" $table $gap $channel]
  }
  foreach inst $pair {
    if {[[$inst getBBox] yMin] != [$core yMin]} {
      fail "[$inst getName] is not on the core's south edge"
    }
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }

  # Data-flow order, west to east
  if {$previous ne "" && [[$west getBBox] xMin] < [[$previous getBBox] xMax]} {
    fail "$table pair is not east of the pair before it"
  }
  set previous $east
}
foreach inst $macros {
  if {$inst ni $claimed} {
    fail "macro [$inst getName] belongs to no pair"
  }
}

# Pass-through columns at both ends of the band
if {[llength $macros] > 0} {
  set west_end [$core xMax]
  set east_end [$core xMin]
  foreach inst $macros {
    set west_end [expr {min($west_end, [[$inst getBBox] xMin])}]
    set east_end [expr {max($east_end, [[$inst getBBox] xMax])}]
  }
  foreach width [list [um [expr {$west_end - [$core xMin]}]] [um [expr {[$core xMax] - $east_end}]]] side {west east} {
    if {$width < $pass_column_min} {
      fail [format "%s pass-through column is %.1f um, below %.1f um" $side $width $pass_column_min]
    }
  }
}

# Pass-through stages fenced at the band's west and east ends
foreach {name side} {pass_west west pass_east east} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    fail "no $name fence for the $side pass-through stage"
    continue
  }
  set fence   [lindex [$region getBoundaries] 0]
  set members 0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      set x   [expr {([$box xMin] + [$box xMax]) / 2}]
      set y   [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < [$fence xMin] || $x > [$fence xMax] || $y < [$fence yMin] || $y > [$fence yMax]} {
        incr outside
      }
    }
  }
  set edge_gap [expr {$side eq "west" ? [$fence xMin] - [$core xMin] : [$core xMax] - [$fence xMax]}]
  if {$members == 0 || $outside > 0 || $edge_gap != 0 || [$fence yMax] > $band_top} {
    fail "$name fence holds $members flops, $outside outside it, and lies off the band's $side end"
  }
}

# Keep-outs: no row within the halo of a macro, and once the cells are
# legalized, no cell either. Global placement leaves cells off the rows.
set halo [expr {round($macro_halo * $dbu)}]
proc in_keep_out {box} {
  global macros halo
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      return [$macro getName]
    }
  }
  return ""
}

set row_ys    {}
set row_clash {}
foreach row [$block getRows] {
  set macro [in_keep_out [$row getBBox]]
  if {$macro ne ""} {
    lappend row_clash "[$row getName] in the keep-out of $macro"
  }
  dict set row_ys [[$row getBBox] yMin] 1
}
if {[llength $row_clash] > 0} {
  fail "[llength $row_clash] rows run into macro keep-outs, first [lindex $row_clash 0]"
}

set site_dbu  [expr {round($site_width * $dbu)}]
set legal     1
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_ys [$box yMin]] || ([$box xMin] - [$core xMin]) % $site_dbu != 0} {
    set legal 0
    break
  }
  set macro [in_keep_out $box]
  if {$macro ne ""} {
    lappend intruders "[$inst getName] in the keep-out of $macro"
  }
}
if {!$legal} {
  puts "NOTE  cells are not legalized yet, so keep-outs are checked on the rows alone"
} elseif {[llength $intruders] > 0} {
  fail "[llength $intruders] cells lie within macro keep-outs, first [lindex $intruders 0]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set band_top  [expr {$band_top + $halo}]
set east_span [expr {[$die xMax] - round(($core_margin + $south_pin_span) * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set entry ""
  foreach {pattern edge part} $pin_plan {
    if {[string match $pattern $name]} {
      set entry [list $edge $part]
      break
    }
  }
  if {$entry eq ""} {
    fail "port $name has no planned edge"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  lassign $entry edge part
  set in_part [switch $part {
    logic    {expr {$y >= $band_top}}
    band     {expr {$y <= $band_top}}
    east_end {expr {$x >= $east_span}}
    middle   {expr {abs(2 * $x - [$die xMin] - [$die xMax]) <= $clock_pin_span * $dbu}}
    default  {expr {1}}
  }]
  if {$side ne $edge || !$in_part} {
    fail [format "port %s is on the %s edge at (%.1f, %.1f) um, planned %s %s" $name $side [um $x] [um $y] $edge $part]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# Ports by name, whether the netlist gave bus bits or escaped names
set port_of [dict create]
foreach bterm [$block getBTerms] {
  dict set port_of [string map {\\ {}} [$bterm getName]] $bterm
}

set chained 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set name "$scan_in_port\[$index\]"
  if {![dict exists $port_of $name] || [[dict get $port_of $name] getNet] eq "NULL"} {
    fail "chain $index has no scan input"
    continue
  }
  set chain {}
  set end   ""
  set next  [scan_successors [[dict get $port_of $name] getNet]]
  while {[llength $next] == 1 && [lindex $next 0 0] eq "flop" && [llength $chain] <= [llength $scan_flops]} {
    set inst [lindex $next 0 1]
    lappend chain $inst
    set next [scan_successors [[$inst findITerm QN] getNet]]
  }
  if {[llength $next] == 1 && [lindex $next 0 0] eq "port"} {
    set end [string map {\\ {}} [[lindex $next 0 1] getName]]
  }
  if {$end ne "$scan_out_port\[$index\]"} {
    fail "chain $index from $scan_in_port\[$index\] does not end at $scan_out_port\[$index\] after [llength $chain] flops"
    continue
  }
  incr chained [llength $chain]
  if {[llength $chain] > $scan_chain_max} {
    fail "chain $index has [llength $chain] flops, above $scan_chain_max"
  }

  set clocks {}
  foreach inst $chain {
    lappend clocks [clock_of $inst]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $scan_clock_ports} {
    fail "chain $index is clocked from '$clocks'"
  }

  # A synchronizer's first stage takes D from a register of the other clock
  set last [lindex $chain end]
  lassign [source_of [[$last findITerm D] getNet]] kind source
  if {$kind eq "register" && [clock_of $source] ne [clock_of $last]} {
    fail "chain $index ends on synchronizer first stage [$last getName]"
  }
}
if {$chained != [llength $scan_flops]} {
  fail "chains hold $chained flops of [llength $scan_flops] scan flops"
}

set scan_enable [$block findBTerm $scan_enable_port]
set off_enable  0
foreach inst $scan_flops {
  if {[source_of [[$inst findITerm SE] getNet]] ne [list port $scan_enable]} {
    incr off_enable
  }
}
if {$off_enable > 0} {
  fail "$off_enable scan flops have SE off $scan_enable_port"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
if {$top_level > 7} {
  fail "top routing layer $top_routing_layer is above M7"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
    fail "routing layer [$layer getName] is above M7"
  }
}
set block_top [$block getMaxRoutingLayer]
if {$block_top > $top_level} {
  fail "the database routes up to level $block_top, above $top_routing_layer"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "checked %s: utilization %.1f %%, aspect %.3f, %d macros, %d ports, %d scan flops" \
  $database [expr {100.0 * $utilization_now}] $aspect [llength $macros] [llength [$block getBTerms]] [llength $scan_flops]]
if {[llength $failures] > 0} {
  utl::error CHK 2 "[llength $failures] floorplan checks failed on $database."
}
puts "Floorplan checks passed."
