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
# by pad buffers in front of them, one round at a time. The target is the
# latest branch of the first round: a pad overshoots by up to its delay
# less the tolerance, and a target that followed the overshoots would climb
# from round to round.
#
# With parasitics "placement" the rounds judge placement estimates. With
# "global_routing" they judge the global route of the tree, and each
# round's edits run inside an incremental global route. There the target is
# the latest branch that has no pad, and a padded branch later than the
# target by more than the tolerance loses the pad next to it, since the
# estimates that placed the pad were wrong. Returns report lines.
#
# With level 2 the branches are the buffers one level lower, which evens out
# the spread inside a first-level branch, and the target is given (the
# first-level pass's). The target used is left in ::balance_target.
proc balance_clock_branches {ports pad_cell tolerance rounds {parasitics placement} {level 1} {given_target ""}} {
  set block [ord::get_db_block]
  set suffix [expr {$parasitics eq "placement" ? "pad" : "gpad"}]
  set levels [string repeat {_[0-9]+} $level]
  set branches {}
  foreach inst [$block getInsts] {
    foreach port $ports {
      if {[regexp "^clkbuf_${port}_(root|g\[0-9\]+)${levels}\$" [$inst getName]]} {
        set pins [registers_below [[$inst findITerm Y] getNet]]
        if {[llength $pins] > 0} {
          lappend branches [list $inst $pins]
        }
      }
    }
  }
  set lines {}
  set padded  [dict create]
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    } else {
      estimate_parasitics -global_routing
    }
    set arrivals {}
    foreach branch $branches {
      lassign $branch inst pins
      lappend arrivals [list $inst [latest_arrival $pins] [branch_pad $inst]]
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    if {$round == 1 && $given_target ne ""} {
      set target $given_target
    } elseif {$round == 1} {
      set target $latest
      if {$parasitics ne "placement"} {
        set unpadded [lmap entry $arrivals {expr {[lindex $entry 2] eq "NULL" ? [lindex $entry 1] : -1e30}}]
        set target [tcl::mathfunc::max {*}$unpadded]
        if {$target < -1e29} {
          set target $latest
        }
      }
    }
    if {$parasitics ne "placement"} {
      global_route -start_incremental
    }
    set count 0
    set dropped 0
    foreach entry $arrivals {
      lassign $entry inst arrival pad
      set input [$inst findITerm A]
      if {$parasitics ne "placement" && $pad ne "NULL" && $arrival > $target + $tolerance} {
        set pad_net [$input getNet]
        set source  [[$pad findITerm A] getNet]
        $input disconnect
        $input connect $source
        # A pad that still drives another branch (a clone's) stays
        if {[llength [$pad_net getITerms]] == 1} {
          odb::dbInst_destroy $pad
          odb::dbNet_destroy $pad_net
        }
        incr dropped
        continue
      }
      if {$arrival >= $target - $tolerance} {
        continue
      }
      set source [$input getNet]
      set name   [$inst getName]_$suffix$round
      lassign [$inst getLocation] x y
      $input disconnect
      set net [place_clock_buffer $pad_cell $name $source $x $y]
      $input connect $net
      dict incr padded [$inst getName]
      incr count
    }
    incr removed $dropped
    lappend lines [format "round %d: latest branch %.1f ps, target %.1f ps, %d branches padded, %d pads removed" \
                     $round $latest $target $count $dropped]
    if {$count > 0 || $dropped > 0} {
      global_connect
      detailed_placement
    }
    if {$parasitics ne "placement"} {
      global_route -end_incremental
    }
    if {$count == 0 && $dropped == 0} {
      break
    }
  }
  set ::balance_target $target
  set pads 0
  foreach count [dict values $padded] {
    incr pads $count
  }
  lappend lines [format "pad buffers %d added on %d of %d branches, %d removed" $pads [dict size $padded] [llength $branches] $removed]
  return $lines
}

# The pad buffer that drives a branch buffer's input, else NULL. A clone
# of a padded branch shares its pads.
proc branch_pad {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set pad [$driver getInst]
  if {[regexp {_g?pad[0-9]+$} [$pad getName]]} {
    return $pad
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Judged on the global route
# ----------------------------------------------------------------------------

# Buffer levels below the roots and gates (not the pads, the macro leaf
# buffers or the port registers' buffers)
proc tree_level_buffers {port} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clkbuf_${port}_(r\[0-9\]+_)?(root|g\[0-9\]+)(_\[0-9\]+)+\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Latest slew at the loads of a net whose loads are all clock buffers,
# else -1. Clock buffer names hold no brackets.
proc buffer_load_slew {net} {
  set slew  -1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return -1
    }
    set value [get_property [get_pins [$inst getName]/A] slew_max_rise]
    set slew [expr {max($slew, $value)}]
    incr loads
  }
  return [expr {$loads >= 2 ? $slew : -1}]
}

# Two groups of points {iterm x y} by location (two-means, started from
# the two points farthest apart along the longer side), so that a group
# that sits in two channels parts at the gap between them rather than at
# its median
proc two_groups {points} {
  set sorted_x [lsort -integer -index 1 $points]
  set sorted_y [lsort -integer -index 2 $points]
  set width  [expr {[lindex $sorted_x end 1] - [lindex $sorted_x 0 1]}]
  set height [expr {[lindex $sorted_y end 2] - [lindex $sorted_y 0 2]}]
  set sorted [expr {$width >= $height ? $sorted_x : $sorted_y}]
  set centre_a [lrange [lindex $sorted 0] 1 2]
  set centre_b [lrange [lindex $sorted end] 1 2]
  for {set pass 0} {$pass < 8} {incr pass} {
    set group_a {}
    set group_b {}
    foreach point $points {
      lassign $point iterm x y
      set dist_a [expr {abs($x - [lindex $centre_a 0]) + abs($y - [lindex $centre_a 1])}]
      set dist_b [expr {abs($x - [lindex $centre_b 0]) + abs($y - [lindex $centre_b 1])}]
      if {$dist_a <= $dist_b} {
        lappend group_a $point
      } else {
        lappend group_b $point
      }
    }
    if {[llength $group_a] == 0 || [llength $group_b] == 0} {
      return [split_points $points 1]
    }
    set centre_a [centroid $group_a]
    set centre_b [centroid $group_b]
  }
  return [list $group_a $group_b]
}

# A buffer of the tree levels whose net reaches its loads with more than
# limit ps of slew at SS is cloned when it drives three loads or more: the
# clone takes one of two groups of the loads by location, both stand at
# their group's centroid, and the clone joins the same input net, so every
# register keeps its count of cells from the port. The clone is named as
# the next sibling, so that a first-level clone is a first-level branch of
# the balance. With one or two loads, the load that sees the worst slew
# gets a repeater of the driver's cell halfway to it instead. Returns
# report lines.
proc split_slow_tree_nets {ports limit halo round} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set boxes [macro_boxes $block]
  set halo_dbu [expr {round($halo * $dbu)}]
  set lines {}
  foreach port $ports {
    foreach inst [tree_level_buffers $port] {
      set net  [[$inst findITerm Y] getNet]
      set slew [buffer_load_slew $net]
      if {$slew <= $limit} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] < 3} {
        set worst ""
        set worst_slew -1
        foreach iterm $loads {
          set value [get_property [get_pins [[$iterm getInst] getName]/A] slew_max_rise]
          if {$value > $worst_slew} {
            set worst $iterm
            set worst_slew $value
          }
        }
        lassign [$inst getLocation] x0 y0
        lassign [[$worst getInst] getLocation] x1 y1
        lassign [clear_point $boxes $core $halo_dbu [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
        set name [[$worst getInst] getName]_rep$round
        $worst disconnect
        set rep_net [place_clock_buffer [[$inst getMaster] getName] $name $net $x $y]
        $worst connect $rep_net
        lappend lines [format "%-28s %3d loads at up to %.1f ps: repeater %s" \
                         [$inst getName] [llength $loads] $slew $name]
        continue
      }
      lassign [two_groups [pin_points $loads]] half_a half_b
      regexp {^(.*)_([0-9]+)$} [$inst getName] -> parent index
      set next 0
      while {[$block findInst ${parent}_$next] ne "NULL"} {
        incr next
      }
      set clone_name ${parent}_$next
      lassign [centroid $half_b] x y
      lassign [clear_point $boxes $core $halo_dbu $x $y] x y
      set clone_net [place_clock_buffer [[$inst getMaster] getName] $clone_name \
                       [[$inst findITerm A] getNet] $x $y]
      foreach point $half_b {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      lassign [centroid $half_a] x y
      lassign [clear_point $boxes $core $halo_dbu $x $y] x y
      $inst setLocation $x $y
      lappend lines [format "%-28s %3d loads at up to %.1f ps: %d to %s" \
                       [$inst getName] [llength $loads] $slew [llength $half_b] $clone_name]
    }
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Regional tree
# ----------------------------------------------------------------------------

# The clk tree of run C6 stood its clock gates at the centre, and their
# first-level nets reached up to 164 um to registers across the die. The
# arrival at those registers followed the global route of each long net,
# which two routes of one database read up to 64 ps apart, so no branch
# balance against the route settled (back-end run record, section 17).
# The regional tree instead takes the clock to a point in each region of
# the floorplan, copies each clock gate to every region that holds its
# registers, and keeps the nets below the copies short (specification,
# section 8.3).

# Regions of the floorplan: the macro band's channels and pass-through
# stage columns (the gaps between the groups of abutting macros, and
# between the macros and the core's edges), and above the band the logic
# band in `columns` equal columns. Returns {name xmin ymin xmax ymax} in
# database units, band regions first, west to east.
proc floorplan_regions {block columns} {
  set core  [$block getCoreArea]
  set boxes [lsort -integer -index 0 [macro_boxes $block]]
  set band_top [$core yMin]
  foreach box $boxes {
    set band_top [expr {max($band_top, [lindex $box 3])}]
  }
  set regions {}
  set x [$core xMin]
  set index 0
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    if {$xmin > $x} {
      lappend regions [list band$index $x [$core yMin] $xmin $band_top]
      incr index
    }
    set x [expr {max($x, $xmax)}]
  }
  if {$x < [$core xMax]} {
    lappend regions [list band$index $x [$core yMin] [$core xMax] $band_top]
  }
  set width [expr {[$core xMax] - [$core xMin]}]
  for {set column 0} {$column < $columns} {incr column} {
    lappend regions [list logic$column \
      [expr {[$core xMin] + $column * $width / $columns}] $band_top \
      [expr {[$core xMin] + ($column + 1) * $width / $columns}] [$core yMax]]
  }
  return $regions
}

# Index in regions of the region that holds a point: the box that holds
# it, else (a point on a macro's edge or outside the core) the nearest box
proc region_of_point {regions x y} {
  set best 0
  set best_dist -1
  set index 0
  foreach region $regions {
    lassign $region name xmin ymin xmax ymax
    set dx [expr {$x < $xmin ? $xmin - $x : ($x > $xmax ? $x - $xmax : 0)}]
    set dy [expr {$y < $ymin ? $ymin - $y : ($y > $ymax ? $y - $ymax : 0)}]
    set dist [expr {$dx + $dy}]
    if {$best_dist < 0 || $dist < $best_dist} {
      set best $index
      set best_dist $dist
    }
    incr index
  }
  return $best
}

# Register clock pins below a clock net, through buffers and clock gates
proc tree_registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[$master isSequential]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The regional tree of one clock port (settings as for build_clock_tree,
# with logic_columns, feed_cell, feed_fraction, bank_cell, bank_size and
# level_cells for the two levels below each gate copy or root).
#
# Every register passes the port buffer, the centre buffer, its region's
# feed buffer, a bank buffer, its clock gate copy or its region's root
# buffer, and two buffer levels. The feed buffer stands feed_fraction of
# the way from the centre to the region point (the centroid of the
# region's clock pins), so that no region's path runs out and back; the
# bank buffers, the copies and the root stand at the region point, each
# bank driving at most bank_size copies and roots. The original gate
# serves the first region that holds its registers; the copy for region r
# is named <gate>_r<r> and has its enable and test enable on the
# original's nets. Each macro clock pin gets a leaf buffer of its own below
# a second-level buffer of its region's root, so that it passes as many
# cells as the registers and never a clock gate. Returns report lines.
proc build_region_tree {port settings} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set boxes [macro_boxes $block]
  dict with settings {}
  set halo_dbu [expr {round($halo * $dbu)}]
  set span_dbu [expr {round($leaf_span * $dbu)}]
  set db [ord::get_db]

  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 64 "Clock port $port has no net."
  }
  set port_net [$bterm getNet]
  lassign [clock_net_sinks $port_net] registers gates macros
  set regions [floorplan_regions $block $logic_columns]
  set lines [list [format "clock %s: %d free-running registers, %d clock gates, %d macros, %d regions (regional tree)" \
                     $port [llength $registers] [llength $gates] [llength $macros] [llength $regions]]]

  # Clock pins by region: free-running registers, each gate's registers,
  # macro clock pins
  set free  [dict create]
  set gated [dict create]
  set macro_pins [dict create]
  set region_points [dict create]
  set xs {}
  set ys {}
  foreach point [pin_points $registers] {
    set region [region_of_point $regions {*}[lrange $point 1 2]]
    dict lappend free $region $point
    dict lappend region_points $region $point
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  # A gate gets a copy only in a region that holds at least copy_min of
  # its registers; its registers in other regions (a few that spill into a
  # channel or over a column's edge) join the copy whose region point is
  # nearest to them, and where no region holds copy_min the region with the
  # most of them takes all
  set gate_index [dict create]
  set index 0
  foreach gate $gates {
    dict set gate_index [$gate getName] $index
    set by_region [dict create]
    foreach point [pin_points [gated_sinks $gate]] {
      dict lappend by_region [region_of_point $regions {*}[lrange $point 1 2]] $point
      lappend xs [lindex $point 1]
      lappend ys [lindex $point 2]
    }
    set kept {}
    set most ""
    dict for {region points} $by_region {
      if {[llength $points] >= $copy_min} {
        lappend kept $region
      }
      if {$most eq "" || [llength $points] > [llength [dict get $by_region $most]]} {
        set most $region
      }
    }
    if {[llength $kept] == 0} {
      set kept [list $most]
    }
    set kept_points [dict create]
    foreach region $kept {
      dict set kept_points $region [centroid [dict get $by_region $region]]
    }
    dict for {region points} $by_region {
      set home $region
      if {$region ni $kept} {
        lassign [centroid $points] cx cy
        set best_dist -1
        dict for {other point} $kept_points {
          set dist [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
          if {$best_dist < 0 || $dist < $best_dist} {
            set home $other
            set best_dist $dist
          }
        }
      }
      foreach point $points {
        dict lappend gated $home [list $gate $point]
        dict lappend region_points $home $point
      }
    }
    incr index
  }
  foreach iterm $macros {
    lassign [iterm_center $iterm] x y
    dict lappend macro_pins [region_of_point $regions $x $y] $iterm
  }

  # Centre of the bounding box of every register clock pin, which halves
  # the reach to the farthest region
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

  set gate_master [$db findMaster $gate_cell]
  set first_copy [dict create]
  for {set region 0} {$region < [llength $regions]} {incr region} {
    if {![dict exists $region_points $region] && ![dict exists $macro_pins $region]} {
      continue
    }
    set name [lindex $regions $region 0]
    if {[dict exists $region_points $region]} {
      lassign [centroid [dict get $region_points $region]] px py
    } else {
      lassign [centroid [pin_points [dict get $macro_pins $region]]] px py
    }
    lassign [clear_point $boxes $core $halo_dbu $px $py] px py
    set fx [expr {round($centre_x + $feed_fraction * ($px - $centre_x))}]
    set fy [expr {round($centre_y + $feed_fraction * ($py - $centre_y))}]
    lassign [clear_point $boxes $core $halo_dbu $fx $fy] fx fy
    set feed [place_clock_buffer $feed_cell clkbuf_${port}_f$region $centre $fx $fy]

    # Loads of the banks: the root (free-running registers or macros) and
    # one copy of each gate with registers here
    set loads {}
    if {[dict exists $free $region] || [dict exists $macro_pins $region]} {
      lappend loads [list root]
    }
    set by_gate [dict create]
    if {[dict exists $gated $region]} {
      foreach item [dict get $gated $region] {
        lassign $item gate point
        dict lappend by_gate [$gate getName] $point
      }
    }
    foreach gate_name [lsort -dictionary [dict keys $by_gate]] {
      lappend loads [list gate $gate_name]
    }
    set banks [expr {([llength $loads] + $bank_size - 1) / $bank_size}]
    set bank_nets {}
    for {set bank 0} {$bank < $banks} {incr bank} {
      lappend bank_nets [place_clock_buffer $bank_cell clkbuf_${port}_b${region}_$bank $feed $px $py]
    }

    set load_index 0
    set report_loads {}
    foreach load $loads {
      set bank_net [lindex $bank_nets [expr {$load_index % $banks}]]
      incr load_index
      if {[lindex $load 0] eq "root"} {
        set root [place_clock_buffer $root_cell clkbuf_${port}_r${region}_root $bank_net $px $py]
        set sinks [expr {[dict exists $free $region] ? [dict get $free $region] : {}}]
        if {[llength $sinks] > 0} {
          set plan [split_plan [llength $sinks] $leaf_size 2]
          set leaves [grow_clock_levels $root $sinks $plan $level_cells clkbuf_${port}_r${region}_root \
                        $boxes $core $halo_dbu $span_dbu]
        } else {
          set leaves {}
        }
        lappend report_loads [format "root %d registers in %d leaves" [llength $sinks] [llength $leaves]]
        # The region's macro clock pins get a second-level buffer of their
        # own below the root, at their centroid, and each pin a leaf buffer
        # beside it. In trial T9 a macro leaf fed from the nearest
        # second-level buffer of the region's few free-running registers
        # stood 65 to 71 um from it and was the clock's latest pin.
        if {[dict exists $macro_pins $region]} {
          lassign [centroid [pin_points [dict get $macro_pins $region]]] mx my
          lassign [clear_point $boxes $core $halo_dbu $mx $my] mx my
          set best [place_clock_buffer [lindex $level_cells 0] clkbuf_${port}_r${region}_macro $root $mx $my]
          foreach iterm [dict get $macro_pins $region] {
            lassign [iterm_center $iterm] pin_x pin_y
            set best_dist [expr {abs($mx - $pin_x) + abs($my - $pin_y)}]
            lassign [clear_point $boxes $core $halo_dbu $pin_x $pin_y] x y
            set index 0
            while {[$block findInst clkbuf_${port}_macro_$index] ne "NULL"} {
              incr index
            }
            set net [place_clock_buffer [lindex $level_cells end] clkbuf_${port}_macro_$index $best $x $y]
            $iterm connect $net
            lappend report_loads [format "macro %s below %s, %.1f um" [[$iterm getInst] getName] \
                                    [[[$best getFirstOutput] getInst] getName] [expr {$best_dist / double($dbu)}]]
          }
        }
        continue
      }
      set gate_name [lindex $load 1]
      set gate [$block findInst $gate_name]
      set sinks [dict get $by_gate $gate_name]
      if {![dict exists $first_copy $gate_name]} {
        dict set first_copy $gate_name $region
        set copy $gate
        $copy swapMaster $gate_master
        set gclk [[$copy findITerm GCLK] getNet]
      } else {
        set copy [odb::dbInst_create $block $gate_master ${gate_name}_r$region]
        foreach iterm [$gate getITerms] {
          set pin_name [[$iterm getMTerm] getName]
          if {$pin_name in {CLK GCLK} || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
          }
          [$copy findITerm $pin_name] connect [$iterm getNet]
        }
        set gclk [odb::dbNet_create $block clknet_${gate_name}_r$region]
        $gclk setSigType CLOCK
        [$copy findITerm GCLK] connect $gclk
        foreach point $sinks {
          [lindex $point 0] disconnect
          [lindex $point 0] connect $gclk
        }
      }
      [$copy findITerm CLK] connect $bank_net
      $copy setLocation $px $py
      $copy setPlacementStatus PLACED
      set plan [split_plan [llength $sinks] $leaf_size 2]
      set leaves [grow_clock_levels $gclk $sinks $plan $level_cells \
                    clkbuf_${port}_r${region}_g[dict get $gate_index $gate_name] $boxes $core $halo_dbu $span_dbu]
      lappend report_loads [format "%s %d registers in %d leaves" [$copy getName] [llength $sinks] [llength $leaves]]
    }
    lappend lines [format "  region %d (%s) at (%.1f, %.1f), feed at (%.1f, %.1f), %d banks, %d gate copies, %d clock pins" \
                     $region $name [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
                     [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] $banks [dict size $by_gate] \
                     [expr {[dict exists $region_points $region] ? [llength [dict get $region_points $region]] : 0}]]
    foreach line $report_loads {
      lappend lines "    $line"
    }
  }
  foreach gate $gates {
    if {![dict exists $first_copy [$gate getName]]} {
      [$gate findITerm CLK] connect $centre
      lappend lines "  gate [$gate getName] clocks no register: left at the centre"
    }
  }
  check_gate_copies $block
  return $lines
}

# A gate copy (<gate>_r<region>) has its enable and test enable on the
# original gate's nets and drives registers only; the stage stops if not
# (specification, section 8.3)
proc check_gate_copies {block} {
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_r[0-9]+$} [$inst getName] -> original]} {
      continue
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gate [$block findInst $original]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 66 "Clock gate copy [$inst getName] has no original gate $original."
    }
    foreach pin {ENA SE} {
      set net  [[$inst findITerm $pin] getNet]
      set want [[$gate findITerm $pin] getNet]
      if {$net eq "NULL" || $net ne $want} {
        utl::error FLW 67 "Clock gate copy [$inst getName] has its $pin on another net than $original."
      }
    }
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[$master isBlock] || [string match ICG* [$master getName]] || ![$master isSequential]} {
          utl::error FLW 68 "Clock gate copy [$inst getName] drives [[$iterm getInst] getName], which is no buffer or register."
        }
      }
    }
  }
}

# Clock arrival at the slow corner of the earliest and the latest of a list
# of register clock pins (see latest_arrival)
proc arrival_range {iterms} {
  latest_arrival {}
  set latest -1e30
  set earliest 1e30
  foreach iterm $iterms {
    set pin [dict get $::clock_pin_of $iterm]
    set value    [get_property $pin arrival_max_rise]
    set latest   [expr {max($latest, $value)}]
    set earliest [expr {min($earliest, $value)}]
  }
  return [list $earliest $latest]
}

# Feed buffers of a regional tree with the register clock pins below
# each: a list of {region inst pins}
proc region_feeds {port} {
  set feeds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clkbuf_${port}_f(\[0-9\]+)\$" [$inst getName] -> region]} {
      set pins [tree_registers_below [[$inst findITerm Y] getNet]]
      if {[llength $pins] > 0} {
        lappend feeds [list $region $inst $pins]
      }
    }
  }
  return [lsort -integer -index 0 $feeds]
}

# The feed cell of each region whose latest register comes nearest the
# target without passing it by more than tolerance ps, given a table of
# region -> {cell latest} and an offset by region to add to the table.
# Returns {target {region cell ...}}: the target is the latest of the
# regions' earliest options, so that the balance costs no latency.
proc choose_feed_cells {table offsets tolerance} {
  set target -1e30
  dict for {region options} $table {
    set offset [dict get $offsets $region]
    set earliest [tcl::mathfunc::min {*}[lmap option $options {lindex $option 1}]]
    set target [expr {max($target, $earliest + $offset)}]
  }
  set chosen [dict create]
  dict for {region options} $table {
    set offset [dict get $offsets $region]
    set best ""
    set best_late 0
    foreach option $options {
      lassign $option cell late
      set late [expr {$late + $offset}]
      if {$late > $target + $tolerance} {
        continue
      }
      if {$best eq "" || abs($late - $target) < abs($best_late - $target)} {
        set best $cell
        set best_late $late
      }
    }
    dict set chosen $region $best
  }
  return [list $target $chosen]
}

# The regions of a regional tree are balanced by the size of their feed
# buffers, on placement estimates at the slow corner. Every feed takes
# each cell of feed_cells in turn, and each region's latest register is
# read on estimates made again for each (a swapped driver's net loses its
# estimate, which read 22 ps early in trial T9b); cells whose net's slew
# exceeds slew_limit ps are left out. Each region then takes the cell that
# brings its latest register nearest the target (choose_feed_cells). A
# feed's size moves the centre net's load, and so every region, by a few
# ps, which the final figures show. Delay does not fall with size here: in
# trial T9 a BUFx24 feed, whose input loads the centre net most, was 20 ps
# slower than a BUFx16f. The table is kept in ::feed_table for the
# correction on the global route (correct_region_feeds). Returns report
# lines.
proc balance_region_feeds {port feed_cells tolerance slew_limit} {
  set db    [ord::get_db]
  set feeds [region_feeds $port]
  estimate_parasitics -placement
  set before [dict create]
  foreach feed $feeds {
    lassign $feed region inst pins
    dict set before $region [list [[$inst getMaster] getName] {*}[arrival_range $pins]]
  }
  set table   [dict create]
  set offsets [dict create]
  foreach cell $feed_cells {
    foreach feed $feeds {
      [lindex $feed 1] swapMaster [$db findMaster $cell]
    }
    estimate_parasitics -placement
    foreach feed $feeds {
      lassign $feed region inst pins
      dict set offsets $region 0.0
      if {[net_load_slew [[$inst findITerm Y] getNet]] <= $slew_limit} {
        dict lappend table $region [list $cell [lindex [arrival_range $pins] 1]]
      }
    }
  }
  lassign [choose_feed_cells $table $offsets $tolerance] target chosen
  foreach feed $feeds {
    lassign $feed region inst pins
    $inst swapMaster [$db findMaster [dict get $chosen $region]]
  }
  set ::feed_table $table
  estimate_parasitics -placement
  set lines [list [format "target %.1f ps (latest register at SS, placement estimates), tolerance %.0f ps, feed slew at most %.0f ps" \
                     $target $tolerance $slew_limit]]
  foreach feed $feeds {
    lassign $feed region inst pins
    lassign [dict get $before $region] original early late
    lassign [arrival_range $pins] early_after late_after
    set measured [lmap option [dict get $table $region] {
      format "%s %.1f" [string map {_ASAP7_75t_SL ""} [lindex $option 0]] [lindex $option 1]}]
    lappend lines [format "region %2s %4d registers: %-20s %6.1f to %6.1f ps -> %-20s %6.1f to %6.1f ps (measured: %s)" \
                     $region [llength $pins] $original $early $late [[$inst getMaster] getName] \
                     $early_after $late_after [join $measured {, }]]
  }
  return $lines
}

# On the tree's global route the regions whose wires run in the macro
# channels read later than on placement estimates: in trial T9b the
# channel between the policer macros by 40 ps more than the others. The
# regions' latest registers are read once on the route, each region's
# difference from the estimate of its current feed cell is added to its
# row of ::feed_table, and the cells are chosen again (choose_feed_cells).
# Changed feeds are swapped inside an incremental global route. One read
# only, no rounds: two routes of one database differ at single registers
# by up to 64 ps (back-end run record, section 17.6), and a round would
# chase that. Returns report lines.
proc correct_region_feeds {port tolerance} {
  set db    [ord::get_db]
  set feeds [region_feeds $port]
  estimate_parasitics -global_routing
  set offsets [dict create]
  set routed  [dict create]
  foreach feed $feeds {
    lassign $feed region inst pins
    set late [lindex [arrival_range $pins] 1]
    dict set routed $region $late
    set cell [[$inst getMaster] getName]
    set estimate ""
    foreach option [dict get $::feed_table $region] {
      if {[lindex $option 0] eq $cell} {
        set estimate [lindex $option 1]
      }
    }
    dict set offsets $region [expr {$estimate eq "" ? 0.0 : $late - $estimate}]
  }
  lassign [choose_feed_cells $::feed_table $offsets $tolerance] target chosen
  global_route -start_incremental
  set changed 0
  foreach feed $feeds {
    lassign $feed region inst pins
    set cell [dict get $chosen $region]
    if {$cell ne [[$inst getMaster] getName]} {
      $inst swapMaster [$db findMaster $cell]
      incr changed
    }
  }
  if {$changed > 0} {
    global_connect
    detailed_placement
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set lines [list [format "target %.1f ps (latest register at SS on the global route), %d feeds changed" $target $changed]]
  foreach feed $feeds {
    lassign $feed region inst pins
    lassign [arrival_range $pins] early late
    lappend lines [format "region %2s: route less estimate %+6.1f ps, latest %6.1f ps -> %-20s %6.1f to %6.1f ps" \
                     $region [dict get $offsets $region] [dict get $routed $region] \
                     [[$inst getMaster] getName] $early $late]
  }
  return $lines
}

# Latest slew at the loads of a net, at the slow corner
proc net_load_slew {net} {
  set slew 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
  }
  return $slew
}

# Clock arrival by region at the slow and the fast corner: earliest and
# latest register of each region, and of each gate copy and root within
# it. Returns report lines.
proc region_arrival_report {port} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [lsort -dictionary [lmap i [$block getInsts] {$i getName}]] {
    if {![regexp "^clkbuf_${port}_b(\[0-9\]+)_0\$" $inst -> region]} {
      continue
    }
    set feed [$block findInst clkbuf_${port}_f$region]
    set pins [tree_registers_below [[$feed findITerm Y] getNet]]
    if {[llength $pins] == 0} {
      continue
    }
    lassign [arrival_range $pins] early late
    lappend lines [format "region %2s: %4d registers %6.1f to %6.1f ps" $region [llength $pins] $early $late]
  }
  return $lines
}

# Setup and hold at the enable pins of the clock gates and their copies:
# a copy sees the clock about two buffer levels before its registers, so
# its enable path has that much less time (design review record, item
# RT-8). Returns report lines.
proc gate_enable_report {} {
  set count 0
  set worst_setup 1e30
  set worst_hold  1e30
  set setup_pin ""
  set hold_pin  ""
  # Of the kit's cells, only the clock gates have an ENA pin
  foreach pin [get_pins -hierarchical */ENA] {
    incr count
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup ne "" && $setup < $worst_setup} {
      set worst_setup $setup
      set setup_pin [get_full_name $pin]
    }
    if {$hold ne "" && $hold < $worst_hold} {
      set worst_hold $hold
      set hold_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    return "Clock gate enables: no clock gate found"
  }
  return [format "Clock gate enables (%d gates and copies): worst setup %.1f ps (%s), worst hold %.1f ps (%s)" \
            $count $worst_setup $setup_pin $worst_hold $hold_pin]
}
