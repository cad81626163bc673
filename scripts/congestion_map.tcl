# ============================================================================
# congestion_map.tcl
# Global-route congestion of a placed database, macro band apart
# ============================================================================

source flow/settings.tcl

set database [expr {[info exists ::env(CONGESTION_DB)] ? $::env(CONGESTION_DB) : "$build_dir/4_place.odb"}]
set out_dir  [expr {[info exists ::env(CONGESTION_DIR)] ? $::env(CONGESTION_DIR) : "$build_dir/reports"}]
set image_px 900

file mkdir $out_dir
read_db $database
source flow/platform.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

global_route -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Wire use over the macro band and over the logic band
# ----------------------------------------------------------------------------

set band_top [$core yMin]
set band_x0  [$core xMax]
set band_x1  [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box      [$inst getBBox]
    set band_top [expr {max($band_top, [$box yMax])}]
    set band_x0  [expr {min($band_x0, [$box xMin])}]
    set band_x1  [expr {max($band_x1, [$box xMax])}]
  }
}

# Guide length on each layer, clipped to each band and to each channel,
# which is the gap inside each pair, west to east
set regions [dict create \
  macro_band [list $band_x0 [$core yMin] $band_x1 $band_top] \
  logic_band [list [$core xMin] [expr {$band_top + round($macro_halo * $dbu)}] [$core xMax] [$core yMax]]]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
set tables {}
foreach {table master pattern channel} $macro_pairs {
  lappend tables $table
}
set previous [lindex $edges 0 1]
foreach edge [lrange $edges 1 end] {
  if {[lindex $edge 0] - $previous > $dbu} {
    set tables [lassign $tables table]
    dict set regions ${table}_channel [list $previous [$core yMin] [lindex $edge 0] $band_top]
  }
  set previous [lindex $edge 1]
}
set used [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box   [$guide getBox]
    set layer [[$guide getLayer] getName]
    dict for {region area} $regions {
      lassign $area x0 y0 x1 y1
      set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$dx <= 0 || $dy <= 0} {
        continue
      }
      set length [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL" ? $dx : $dy}]
      if {[dict exists $used $region $layer]} {
        set length [expr {$length + [dict get $used $region $layer]}]
      }
      dict set used $region $layer $length
    }
  }
}

# Tracks times length, less the supply straps that cross the region
set report [open $out_dir/congestion_bands.rpt w]
puts $report [format "%-16s %-6s %12s %12s %8s" region layer "wire (um)" "tracks (um)" use]
dict for {region area} $regions {
  lassign $area x0 y0 x1 y1
  for {set level 2} {$level <= [[$tech findLayer $top_routing_layer] getRoutingLevel]} {incr level} {
    set layer      [$tech findRoutingLayer $level]
    set name       [$layer getName]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set span       [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    set length     [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    set blocked    0
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
            continue
          }
          set dx [expr {min([$sbox xMax], $x1) - max([$sbox xMin], $x0)}]
          set dy [expr {min([$sbox yMax], $y1) - max([$sbox yMin], $y0)}]
          if {$dx > 0 && $dy > 0} {
            set blocked [expr {$blocked + ($horizontal ? $dy * $dx : $dx * $dy)}]
          }
        }
      }
    }
    set tracks [expr {(double($span) * $length - $blocked) / [$layer getPitch]}]
    set wire   [expr {[dict exists $used $region $name] ? [dict get $used $region $name] : 0}]
    puts $report [format "%-16s %-6s %12.0f %12.0f %7.1f%%" $region $name \
      [expr {double($wire) / $dbu}] [expr {$tracks / $dbu}] [expr {100.0 * $wire / $tracks}]]
  }
}
close $report
puts [exec cat $out_dir/congestion_bands.rpt]

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

if {[gui::enabled]} {
  set die  [$block getDieArea]
  set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -area $area -width $image_px $out_dir/congestion_all.png
  gui::set_heatmap Routing Layer M6
  gui::set_heatmap Routing rebuild
  save_image -area $area -width $image_px $out_dir/congestion_m6.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  gui::set_heatmap RUDY rebuild
  save_image -area $area -width $image_px $out_dir/congestion_rudy.png
  exit
}
