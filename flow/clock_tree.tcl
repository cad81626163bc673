# ============================================================================
# clock_tree.tcl
# Clock trees built from the sink distribution
# ============================================================================

# Each clock is built as a trunk from its port to a centre, a clock gate or
# root buffer for each gated or free-running group of registers at that
# centre, and below each of them the same number of buffer levels. The
# levels come from a bisection of the group's clock pins by location, so a
# register passes exactly as many cells as every other register of its clock.

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Loads of a clock port's net: register clock pins, clock gates and macro
# clock pins. Anything else on the net stops the stage.
proc clock_net_sinks {net} {
  set registers {}
  set gates     {}
  set macros    {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[$master isSequential]} {
      lappend registers $iterm
    } else {
      utl::error FLW 60 "Clock net [$net getName] drives [$inst getName] ([$master getName]), which is no register, clock gate or macro."
    }
  }
  return [list $registers $gates $macros]
}

# Register clock pins behind a clock gate's output
proc gated_sinks {gate} {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    utl::error FLW 61 "Clock gate [$gate getName] has no connected GCLK."
  }
  lassign [clock_net_sinks [$output getNet]] registers gates macros
  if {[llength $gates] > 0 || [llength $macros] > 0} {
    utl::error FLW 62 "Clock gate [$gate getName] drives another gate or a macro."
  }
  return $registers
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# A point moved off the macros (with their halo) to the nearest edge point
# that lies on no macro, since neighbouring pairs abut, and into the core
proc inside_box {box x y} {
  lassign $box xmin ymin xmax ymax
  return [expr {$x > $xmin && $x < $xmax && $y > $ymin && $y < $ymax}]
}

proc clear_point {boxes core halo x y} {
  set grown {}
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    lappend grown [list [expr {$xmin - $halo}] [expr {$ymin - $halo}] [expr {$xmax + $halo}] [expr {$ymax + $halo}]]
  }
  set moves {}
  foreach box $grown {
    if {![inside_box $box $x $y]} {
      continue
    }
    lassign $box xmin ymin xmax ymax
    foreach point [list [list $xmin $y] [list $xmax $y] [list $x $ymin] [list $x $ymax]] {
      lassign $point px py
      if {$py < [$core yMin] || $px < [$core xMin] || $px > [$core xMax]} {
        continue
      }
      set free 1
      foreach other $grown {
        if {[inside_box $other $px $py]} {
          set free 0
        }
      }
      if {$free} {
        lappend moves [list [expr {abs($px - $x) + abs($py - $y)}] $px $py]
      }
    }
  }
  if {[llength $moves] > 0} {
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Points {iterm x y} in 2^splits groups of equal count, each cut across
# the longer side of the group's bounding box
proc split_points {points splits} {
  if {$splits == 0 || [llength $points] < 2} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half   [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] [expr {$splits - 1}]] \
                 [split_points [lrange $sorted $half end] [expr {$splits - 1}]]]
}

# Groups split further while their bounding box's half perimeter exceeds
# span (database units), so that no leaf net reaches far
proc compact_groups {points span} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$reach <= $span} {
    return [list $points]
  }
  set groups {}
  foreach half [split_points $points 1] {
    lappend groups {*}[compact_groups $half $span]
  }
  return $groups
}

# Splits at each buffer level: enough for leaves of at most leaf_size pins,
# shared out over the levels, the lower levels taking the remainder. The
# top level's wires are the longest, so it drives the fewest buffers.
proc split_plan {count leaf_size levels} {
  set total 0
  while {$count > $leaf_size * (1 << $total)} {
    incr total
  }
  set plan {}
  for {set level 0} {$level < $levels} {incr level} {
    lappend plan [expr {$total / $levels + ($levels - $level <= $total % $levels ? 1 : 0)}]
  }
  return $plan
}

# ----------------------------------------------------------------------------
# Building
# ----------------------------------------------------------------------------

# A clock buffer at a point, driven from source; returns its output net
proc place_clock_buffer {master_name name source x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 63 "No master $master_name for clock buffer $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Buffer levels below source for the points, one master for each level.
# Returns {leaf_buffer_name leaf_net} of each leaf.
proc grow_clock_levels {source points plan masters prefix boxes core halo leaf_span} {
  set leaves {}
  set index  0
  set groups [split_points $points [lindex $plan 0]]
  if {[llength $plan] == 1} {
    set groups [concat {*}[lmap group $groups {compact_groups $group $leaf_span}]]
  }
  foreach group $groups {
    if {[llength $group] == 0} {
      continue
    }
    set name ${prefix}_$index
    lassign [centroid $group] x y
    lassign [clear_point $boxes $core $halo $x $y] x y
    set net [place_clock_buffer [lindex $masters 0] $name $source $x $y]
    if {[llength $plan] == 1} {
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend leaves [list $name $net]
    } else {
      lappend leaves {*}[grow_clock_levels $net $group [lrange $plan 1 end] [lrange $masters 1 end] \
                           $name $boxes $core $halo $leaf_span]
    }
    incr index
  }
  return $leaves
}

proc pin_points {iterms} {
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[iterm_center $iterm]]
  }
  return $points
}

# The tree of one clock port. Gates are upsized to gate_cell and placed at
# the centre with the root buffer of the free-running registers; each
# macro's clock pin gets a leaf buffer of its own beside it, fed from the
# parent of the nearest register leaf. Returns report lines.
proc build_clock_tree {port settings} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set boxes [macro_boxes $block]
  dict with settings {}
  set halo_dbu [expr {round($halo * $dbu)}]

  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 64 "Clock port $port has no net."
  }
  set port_net [$bterm getNet]
  lassign [clock_net_sinks $port_net] registers gates macros
  set lines [list [format "clock %s: %d free-running registers, %d clock gates, %d macros" \
                     $port [llength $registers] [llength $gates] [llength $macros]]]

  # Centre of the bounding box of every register clock pin of the port,
  # gated ones included, which halves the reach to its farthest pins
  set xs {}
  set ys {}
  set all_pins $registers
  foreach gate $gates {
    lappend all_pins {*}[gated_sinks $gate]
  }
  foreach point [pin_points $all_pins] {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [clear_point $boxes $core $halo_dbu $centre_x $centre_y] centre_x centre_y

  # Trunk: a buffer at the port and repeaters on the way to the centre
  set box    [$bterm getBBox]
  set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  foreach iterm [concat $registers $macros] {
    $iterm disconnect
  }
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }
  set trunk  [place_clock_buffer $trunk_cell port_buffer_$port $port_net $port_x $port_y]
  set length [expr {(abs($centre_x - $port_x) + abs($centre_y - $port_y)) / double($dbu)}]
  set steps  [expr {int(ceil($length / $trunk_step))}]
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set x [expr {round($port_x + $fraction * ($centre_x - $port_x))}]
    set y [expr {round($port_y + $fraction * ($centre_y - $port_y))}]
    lassign [clear_point $boxes $core $halo_dbu $x $y] x y
    set trunk [place_clock_buffer $trunk_cell clkbuf_${port}_trunk_$step $trunk $x $y]
  }
  set centre [place_clock_buffer $trunk_cell clkbuf_${port}_centre $trunk $centre_x $centre_y]
  lappend lines [format "  trunk %.1f um from the port to the centre (%.1f, %.1f) in %d buffers" \
                   $length [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $steps]

  # Free-running registers below a root buffer at the centre
  set groups {}
  if {[llength $registers] > 0} {
    set root [place_clock_buffer $root_cell clkbuf_${port}_root $centre $centre_x $centre_y]
    lappend groups [list root $root $registers]
  }
  set index 0
  foreach gate $gates {
    set sinks [gated_sinks $gate]
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    $gate setLocation $centre_x $centre_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $centre
    lappend groups [list g$index [[$gate findITerm GCLK] getNet] $sinks [$gate getName]]
    incr index
  }

  foreach group $groups {
    lassign $group tag source sinks gate_name
    set plan   [split_plan [llength $sinks] $leaf_size $levels]
    set leaves [grow_clock_levels $source [pin_points $sinks] $plan $level_cells clkbuf_${port}_$tag \
                  $boxes $core $halo_dbu [expr {round($leaf_span * $dbu)}]]
    if {$tag eq "root"} {
      set free_leaves $leaves
    }
    set what [expr {$tag eq "root" ? "free-running registers" : "gate $gate_name"}]
    lappend lines [format "  %-4s %5d registers in %4d leaves, splits %s: %s" \
                     $tag [llength $sinks] [llength $leaves] $plan $what]
  }

  # Macro clock pins (25 fF each) one level below a branch of the
  # free-running registers, never below a clock gate
  if {[llength $macros] > 0 && ![info exists free_leaves]} {
    utl::error FLW 65 "Clock $port has macros but no free-running registers to hang them on."
  }
  set index 0
  foreach iterm $macros {
    lassign [iterm_center $iterm] pin_x pin_y
    set best      ""
    set best_dist 0
    foreach leaf $free_leaves {
      lassign $leaf name net
      lassign [[$block findInst $name] getLocation] x y
      set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $dist < $best_dist} {
        set best      $name
        set best_dist $dist
      }
    }
    set parent [[[$block findInst $best] findITerm A] getNet]
    lassign [clear_point $boxes $core $halo_dbu $pin_x $pin_y] x y
    set net [place_clock_buffer [lindex $level_cells end] clkbuf_${port}_macro_$index $parent $x $y]
    $iterm connect $net
    lappend lines [format "  macro %-40s beside leaf %s, %.1f um" [[$iterm getInst] getName] $best \
                     [expr {$best_dist / double($dbu)}]]
    incr index
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Register clock pins below a clock net, through buffers
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Latest clock arrival at the slow corner over a list of register clock
# pins. Register names hold brackets, so the timer's pins are found through
# the odb pins of all register clock pins rather than by name.
proc latest_arrival {iterms} {
  global clock_pin_of
  if {![info exists clock_pin_of]} {
    set clock_pin_of [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set clock_pin_of [sta::sta_to_db_pin $pin] $pin
    }
  }
  set latest -1e30
  foreach iterm $iterms {
    set latest [expr {max($latest, [get_property [dict get $clock_pin_of $iterm] arrival_max_rise])}]
  }
  return $latest
}

# The first-level branches of the trees (the buffers that a clock gate or a
# root buffer drives) are brought within tolerance ps of the latest branch
# by pad buffers in front of them, one round at a time, on placement
# estimates. The target is the latest branch of the first round: a pad
# overshoots by up to its delay less the tolerance, and a target that
# followed the overshoots would climb from round to round. Returns report
# lines.
proc balance_clock_branches {ports pad_cell tolerance rounds} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    foreach port $ports {
      if {[regexp "^clkbuf_${port}_(root|g\[0-9\]+)_\[0-9\]+\$" [$inst getName]]} {
        set pins [registers_below [[$inst findITerm Y] getNet]]
        if {[llength $pins] > 0} {
          lappend branches [list $inst $pins]
        }
      }
    }
  }
  set lines {}
  set padded [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach branch $branches {
      lassign $branch inst pins
      lappend arrivals [list $inst [latest_arrival $pins]]
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    if {$round == 1} {
      set target $latest
    }
    set count 0
    foreach entry $arrivals {
      lassign $entry inst arrival
      if {$arrival >= $target - $tolerance} {
        continue
      }
      set input  [$inst findITerm A]
      set source [$input getNet]
      set name   [$inst getName]_pad$round
      lassign [$inst getLocation] x y
      $input disconnect
      set net [place_clock_buffer $pad_cell $name $source $x $y]
      $input connect $net
      dict incr padded [$inst getName]
      incr count
    }
    lappend lines [format "round %d: latest branch %.1f ps, %d branches padded" $round $latest $count]
    if {$count == 0} {
      break
    }
    global_connect
    detailed_placement
  }
  set pads 0
  foreach count [dict values $padded] {
    incr pads $count
  }
  lappend lines [format "pad buffers %d on %d of %d branches" $pads [dict size $padded] [llength $branches]]
  return $lines
}
