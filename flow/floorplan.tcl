# ============================================================================
# floorplan.tcl
# Outline, macro band, pins, taps and scan flops
# ============================================================================

source flow/settings.tcl
source flow/platform.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set netlist          $build_dir/synth.v
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set tie_low_cell     TIELOx1_ASAP7_75t_R

file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_verilog $netlist
link_design sav

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesis buffers go here, so that the outline counts the logic alone and
# placement and repair size the nets afresh
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
remove_buffers

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Die of the given aspect ratio whose core, inside the margin, has the
# target area: (aspect h - 2 margin) (h - 2 margin) = target, solved for h
set margin $core_margin
set aspect $aspect_ratio
set linear [expr {2.0 * $margin * ($aspect + 1.0)}]
set die_h  [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * (4.0 * $margin * $margin - $core_target))) / (2.0 * $aspect)}]
set rows   [expr {int(round(($die_h - 2.0 * $margin) / $row_height))}]
set sites  [expr {int(round(($aspect * $die_h - 2.0 * $margin) / $site_width))}]
set core_w [expr {$sites * $site_width}]
set core_h [expr {$rows * $row_height}]
set die_w  [expr {$core_w + 2.0 * $margin}]
set die_h  [expr {$core_h + 2.0 * $margin}]

initialize_floorplan \
  -site      $site \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

set core_box [$block getCoreArea]

# Tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# ----------------------------------------------------------------------------
# Macro band
# ----------------------------------------------------------------------------

# Each pair in west-to-east order, its macros sorted by name, so that the
# macro on set bit 8 = 0 stands west of the channel
set pairs   {}
set claimed {}
foreach {table master_name pattern channel} $macro_pairs {
  set pair {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name] && $name ni $claimed} {
      lappend pair $name
    }
  }
  if {[llength $pair] != 2} {
    utl::error FLW 1 "Expected two $table macros ($master_name, $pattern), found [llength $pair]: $pair"
  }
  set pair    [lsort -dictionary $pair]
  set claimed [concat $claimed $pair]
  lappend pairs $pair $channel
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $claimed} {
    utl::error FLW 2 "Macro [$inst getName] belongs to no table pair."
  }
}

set band_w 0.0
foreach {pair channel} $pairs {
  foreach name $pair {
    set band_w [expr {$band_w + double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
  }
  set band_w [expr {$band_w + $channel}]
}
set band_w [expr {$band_w + 2.0 * $pair_gap}]
set pass_w [expr {($core_w - $band_w) / 2.0}]
if {$pass_w < $pass_column_min} {
  utl::error FLW 3 [format "Pass-through columns of %.1f um are below %.1f um: core %.1f um, macro band %.1f um." \
    $pass_w $pass_column_min $core_w $band_w]
}

# Macros sit on the core's south edge, so that no short row lies below them.
# The core's edge is on the M4 track grid, and so are the macros' pins.
set x      [expr {round(($margin + $pass_w) / $macro_grid) * $macro_grid}]
set y      $margin
set band_h 0.0
foreach {pair channel} $pairs {
  foreach name $pair orient {MY R0} {
    set master [[$block findInst $name] getMaster]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    set band_h [expr {max($band_h, double([$master getHeight]) / $dbu)}]
    set x      [expr {$x + double([$master getWidth]) / $dbu + ($orient eq "MY" ? $channel : 0.0)}]
  }
  set x [expr {$x + $pair_gap}]
}
set band_top [expr {$margin + $band_h + $macro_halo}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set x_high [expr {$die_w - $margin}]
set y_high [expr {$die_h - $margin}]
set region [dict create \
  {west logic}     [format "left:%.3f-%.3f"   $band_top $y_high] \
  {west band}      [format "left:%.3f-%.3f"   $margin $band_top] \
  {east logic}     [format "right:%.3f-%.3f"  $band_top $y_high] \
  {east band}      [format "right:%.3f-%.3f"  $margin $band_top] \
  {north all}      [format "top:%.3f-%.3f"    $margin $x_high] \
  {north middle}   [format "top:%.3f-%.3f"    [expr {($die_w - $clock_pin_span) / 2}] [expr {($die_w + $clock_pin_span) / 2}]] \
  {south east_end} [format "bottom:%.3f-%.3f" [expr {$x_high - $south_pin_span}] $x_high]]

foreach {pattern edge part} $pin_plan {
  set_io_pin_constraint -pin_names $pattern -region [dict get $region [list $edge $part]]
}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# SDFH has the same QN as DFFHQN, so D, CLK and QN carry over. The reset
# synchronizer flops (DFFASRHQN) stay, since no scan flop has an
# asynchronous reset. SI is tied low until the chains are stitched.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set tie_inst    [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_cell] scan_tie_low]
set tie_net     [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

set left_plain 0
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    incr left_plain
  }
}
if {$swapped == 0 || $left_plain > 0} {
  utl::error FLW 4 "Scan swap: $swapped flops swapped, $left_plain plain DFFHQ flops left."
}

# ----------------------------------------------------------------------------
# Pass-through stage columns
# ----------------------------------------------------------------------------

# The flop behind a net, through buffers and inverters
proc stage_register {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# The first stage takes the west pins' data and the second drives the east
# pins, so that the bus crosses the band between the two columns. Unfenced,
# the placer puts both stages by the west pins. The fences are exclusive,
# since the detailed placer keeps other cells out of any fence.
set first_stage  {}
set second_stage {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match $pass_in_pattern [$bterm getName]]} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend first_stage [$iterm getInst]
      }
    }
  } elseif {[string match $pass_out_pattern [$bterm getName]]} {
    set flop [stage_register $net]
    if {$flop ne "NULL"} {
      lappend second_stage $flop
    }
  }
}

# Each stage is fenced in a strip along the core's edge, the height of the
# band, so that the rest of the pass column takes other logic
set strip_dbu [expr {round(round($pass_stage_width / $site_width) * $site_width * $dbu)}]
set band_dbu  [expr {round($band_h * $dbu)}]
set columns   [list \
  pass_west $first_stage  [list [$core_box xMin] [$core_box yMin] [expr {[$core_box xMin] + $strip_dbu}] [expr {[$core_box yMin] + $band_dbu}]] \
  pass_east $second_stage [list [expr {[$core_box xMax] - $strip_dbu}] [$core_box yMin] [$core_box xMax] [expr {[$core_box yMin] + $band_dbu}]]]
foreach {name flops box} $columns {
  if {[llength $flops] == 0} {
    utl::error FLW 5 "No flops found for the $name column."
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/2_floorplan.rpt w]
puts $report [format "die            %.3f x %.3f um, aspect %.3f" $die_w $die_h [expr {$die_w / $die_h}]]
puts $report [format "core           %.3f x %.3f um, %.0f um2" $core_w $core_h [expr {$core_w * $core_h}]]
puts $report [format "cell area      %.1f um2 synthesized, %.1f um2 without buffers" $synth_area $cell_area]
puts $report [format "macro area     %.1f um2" $macro_area]
puts $report [format "utilization    %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
puts $report [format "pass columns   %.2f um each" $pass_w]
puts $report [format "pass stages    %d flops west, %d flops east" [llength $first_stage] [llength $second_stage]]
puts $report [format "scan flops     %d" $swapped]
foreach {pair channel} $pairs {
  foreach name $pair {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts $report [format "macro  %-3s  x %8.3f to %8.3f  y %7.3f to %7.3f  %s" [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $name]
  }
}
close $report
puts [exec cat $build_dir/reports/2_floorplan.rpt]

write_db $build_dir/2_floorplan.odb
