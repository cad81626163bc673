# ============================================================================
# bump_sources.tcl
# IR analysis feed points under the supply bumps
# ============================================================================

set design       [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "build/sav/final.odb"}]
set output       [expr {[info exists ::env(CHECK_OUTPUT)] ? $::env(CHECK_OUTPUT) : "build/sav/views/sav_power.toml"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform"}]

proc fail {message} {
  puts "bump_sources: FAIL: $message"
  exit 1
}

# A failed run leaves no output, so that no stale file is compared
file delete -force $output

# ----------------------------------------------------------------------------
# Bump lattice (specification, section 10.1)
# ----------------------------------------------------------------------------

set bump_pitch     40.0
set bump_footprint 16.0
set feed_layer     M7
set cross_layer    M6

# The chip sets the lattice offset. Until then a VSS bump is centred 9 um
# east and 9 um south of the core's south-east corner, the offset at which
# the hand model of the grid drops most.
set anchor_east    9.0
set anchor_south   9.0
set anchor_net     VSS
set other_net      VDD

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file isfile $design]} {
  fail "$design does not exist"
}
if {[file extension $design] eq ".def"} {
  set status [catch {
    read_lef $platform_dir/sav_tech.lef
    foreach lef [lsort [glob $platform_dir/lef/*.lef]] {
      read_lef $lef
    }
    read_def $design
  } message]
} else {
  set status [catch {read_db $design} message]
}
if {$status} {
  fail "$design cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  fail "$design has no core area"
}
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc um {value} {
  global dbu
  return [format "%.3f" [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Straps of each net
# ----------------------------------------------------------------------------

set failures {}
foreach net_name [list $other_net $anchor_net] {
  set net [$block findNet $net_name]
  set straps($net_name,$feed_layer)  {}
  set straps($net_name,$cross_layer) {}
  if {$net eq "NULL"} {
    lappend failures "$net_name is not a net of $design"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in [list $feed_layer $cross_layer]} {
        lappend straps($net_name,$layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach layer [list $feed_layer $cross_layer] {
    set count [llength $straps($net_name,$layer)]
    puts [format "%-4s %4d straps on %s" $net_name $count $layer]
    if {$count == 0} {
      lappend failures "$net_name has no strap on $layer"
    }
  }
}

# ----------------------------------------------------------------------------
# Crossings under each bump that overlaps the core
# ----------------------------------------------------------------------------

set pitch      [expr {round($bump_pitch * $dbu)}]
set half       [expr {round($bump_footprint * $dbu / 2.0)}]
set origin_x   [expr {$core_x1 + round($anchor_east * $dbu)}]
set origin_y   [expr {$core_y0 - round($anchor_south * $dbu)}]
set columns    [expr {int(ceil(double($origin_x - $core_x0 + $half) / $pitch))}]
set rows       [expr {int(ceil(double($core_y1 - $origin_y + $half) / $pitch))}]

puts [format "core %s %s to %s %s um" [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
puts [format "lattice %.1f um pitch, %.1f um footprint, %s bump at %s %s um" \
  $bump_pitch $bump_footprint $anchor_net [um $origin_x] [um $origin_y]]

foreach net_name [list $other_net $anchor_net] {
  dict set points $net_name {}
  dict set bumps  $net_name {}
}

# Rows from south to north, bumps from west to east
for {set row 0} {$row <= $rows} {incr row} {
  for {set column $columns} {$column >= 0} {incr column -1} {
    set x  [expr {$origin_x - $column * $pitch}]
    set y  [expr {$origin_y + $row * $pitch}]
    set x0 [expr {max($x - $half, $core_x0)}]
    set y0 [expr {max($y - $half, $core_y0)}]
    set x1 [expr {min($x + $half, $core_x1)}]
    set y1 [expr {min($y + $half, $core_y1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
      continue
    }
    set net_name [expr {($row + $column) % 2 == 0 ? $anchor_net : $other_net}]

    set found {}
    foreach feed [lsort -integer -index 0 $straps($net_name,$feed_layer)] {
      foreach cross [lsort -integer -index 1 $straps($net_name,$cross_layer)] {
        set cx0 [expr {max([lindex $feed 0], [lindex $cross 0], $x - $half)}]
        set cy0 [expr {max([lindex $feed 1], [lindex $cross 1], $y - $half)}]
        set cx1 [expr {min([lindex $feed 2], [lindex $cross 2], $x + $half)}]
        set cy1 [expr {min([lindex $feed 3], [lindex $cross 3], $y + $half)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} {
          set point [list [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}]]
          if {$point ni $found} {
            lappend found $point
          }
        }
      }
    }

    puts [format "%-4s bump at %9s %9s um  %3d points" $net_name [um $x] [um $y] [llength $found]]
    if {[llength $found] == 0} {
      lappend failures "$net_name bump at [um $x] [um $y] um overlaps the core but has no $feed_layer and $cross_layer crossing of $net_name under it"
    }
    dict lappend bumps  $net_name [list $x $y [llength $found]]
    dict lappend points $net_name {*}$found
  }
}

foreach net_name [list $other_net $anchor_net] {
  set count [llength [dict get $points $net_name]]
  puts [format "%-4s %3d bumps, %4d points" $net_name [llength [dict get $bumps $net_name]] $count]
  if {$count == 0} {
    lappend failures "$net_name gets no source point"
  }
}

if {[llength $failures] > 0} {
  foreach message $failures {
    puts "bump_sources: $message"
  }
  fail "[llength $failures] problems, no feed points written"
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

file mkdir [file dirname $output]
set stream [open $output w]
puts $stream "# ============================================================================"
puts $stream "# sav_power.toml"
puts $stream "# IR analysis feed points under the supply bumps"
puts $stream "# ============================================================================"
puts $stream ""
puts $stream "# Generated by scripts/bump_sources.tcl from the final database. Do not edit"
puts $stream "# it by hand. Regenerate it with make power-sources and copy it here."
puts $stream [format "# Core from %s %s to %s %s um. Bumps at a %g um pitch" \
  [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1] $bump_pitch]
puts $stream [format "# with a %g um footprint, a %s bump centred at %s %s um." \
  $bump_footprint $anchor_net [um $origin_x] [um $origin_y]]
puts $stream ""
puts $stream "\[power\]"
foreach net_name [list $other_net $anchor_net] {
  puts $stream ""
  puts $stream "sources.$net_name = \["
  set remaining [dict get $points $net_name]
  foreach bump [dict get $bumps $net_name] {
    lassign $bump x y count
    puts $stream "  # bump at [um $x] [um $y] um"
    for {set first 0} {$first < $count} {incr first 3} {
      set line {}
      foreach point [lrange $remaining $first [expr {min($first + 2, $count - 1)}]] {
        lappend line "\[\"$feed_layer\", [um [lindex $point 0]], [um [lindex $point 1]]\],"
      }
      puts $stream "  [join $line { }]"
    }
    set remaining [lrange $remaining $count end]
  }
  puts $stream "\]"
}
close $stream

puts "wrote $output"
puts "bump_sources: PASS"
