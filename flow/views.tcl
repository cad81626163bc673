# ============================================================================
# views.tcl
# Hand-off views of the finished block, one corner
# ============================================================================

source flow/settings.tcl
source flow/backend_util.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set corner     $::env(VIEW_CORNER)
set source_db  [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build_dir/final.odb"}]
set views_dir  $build_dir/views
set sdc_func   [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/sav_func.sdc"}]
set sdc_shift  [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/sav_shift.sdc"}]
set corner_key [dict get {slow SS typ TT fast FF} $corner]
set source     [file tail $source_db]

# The views without a corner are written once, in the slow session, and
# make runs the other corners after it
set shared_corner slow

file mkdir $views_dir

read_db $source_db
set block [ord::get_db_block]

# Text before the obstructions, the obstructions' lines by layer, and the
# text after them
proc abstract_parts {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  set end   [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 81 "$path has no obstruction section."
  }
  set layers [dict create]
  foreach line [split [string range $text [expr {$start + 7}] $end] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      dict set layers $layer {}
    } elseif {[string trim $line] ne ""} {
      dict lappend layers $layer $line
    }
  }
  return [list [string range $text 0 $start] $layers [string range $text [expr {$end + 1}] end]]
}

if {$corner eq $shared_corner} {

  # --------------------------------------------------------------------------
  # Abstract, corner-free like the views below
  # --------------------------------------------------------------------------

  # M1 to M5 are closed over the whole block, because the macros take M1 to
  # M4 and the drawn shapes there come to 1.5 million rectangles. M6 and M7
  # keep the drawn straps, pass-through bus and signal wires, with only the
  # gaps narrower than two tracks closed (a bloat of one pitch), so that
  # integration sees the tracks that are free over the block.
  set drawn_layers {M6 M7}
  set closed_lef   $build_dir/views_abstract_closed.lef
  set drawn_lef    $build_dir/views_abstract_drawn.lef

  # Written before extraction, which moves a few wire ends in the database
  # by some nanometres
  write_abstract_lef -bloat_occupied_layers $closed_lef
  write_abstract_lef -bloat_factor 1 $drawn_lef

  lassign [abstract_parts $closed_lef] head closed_obstructions tail
  lassign [abstract_parts $drawn_lef] drawn_head drawn_obstructions
  if {$head ne $drawn_head} {
    utl::error FLW 82 "The two abstracts differ outside their obstructions."
  }

  set channel [open $views_dir/sav.lef w]
  puts $channel "# Abstract of sav, written by flow/views.tcl from $source"
  puts $channel "# M1 to M5 closed over the block, M6 and M7 as drawn"
  puts -nonewline $channel $head
  puts $channel "  OBS"
  dict for {layer rects} $closed_obstructions {
    if {$layer in $drawn_layers} {
      set rects [dict get $drawn_obstructions $layer]
    }
    puts $channel "    LAYER $layer ;"
    puts $channel [join $rects "\n"]
    puts "abstract obstructions on $layer: [llength $rects]"
  }
  puts -nonewline $channel $tail
  close $channel
  file delete $closed_lef $drawn_lef

  set channel [open $views_dir/sav.lef r]
  set lef [read $channel]
  close $channel
  foreach layer {M8 M9 V7 V8 V9} {
    if {[regexp "\\mLAYER\\s+$layer\\s*;" $lef]} {
      utl::error FLW 80 "The abstract names $layer."
    }
  }

  # --------------------------------------------------------------------------
  # Netlist, constraints and stack set-up
  # --------------------------------------------------------------------------

  write_verilog -remove_cells [physical_master_names] $views_dir/sav.v

  file copy -force $sdc_func  $views_dir/sav_func.sdc
  file copy -force $sdc_shift $views_dir/sav_shift.sdc
  file copy -force flow/stack_setup.py $views_dir/stack_setup.py

  # --------------------------------------------------------------------------
  # Contents
  # --------------------------------------------------------------------------

  set channel [open $views_dir/README.txt w]
  puts $channel "Hand-off views of sav, written by flow/views.tcl from $source

sav.gds                    layout, copied by make
sav.lef                    abstract
sav.v                      netlist without physical-only cells
sav_func.sdc               constraints of the functional mode
sav_shift.sdc              constraints of the scan-shift mode
sav_slow.lib               timing model, mode func, SS cells
sav_typ.lib                timing model, mode func, TT cells
sav_fast.lib               timing model, mode func, FF cells
sav_slow.spef              parasitics of each corner
sav_typ.spef
sav_fast.spef
stack_setup.py             seven-metal stack set-up from the installed kit

The SRAM macros have a typical model only, which serves every corner, so
the timing models' figures are estimates. ASAP7 ships one extraction rule
set and no RC corners, so the three SPEF files hold the same parasitics.
The abstract closes M1 to M5 over the whole block and draws the shapes of
M6 and M7, with gaps narrower than two tracks closed."
  close $channel
}

# ----------------------------------------------------------------------------
# One corner's Liberty
# ----------------------------------------------------------------------------

# The platform loads both corners, and with both loaded the timing model of
# the fast corner takes the slow clock-to-output. This session reads its
# own corner's files from the same set.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform"}]
define_corners $corner
suppress_message STA 1212
suppress_message STA 1111
foreach lib [lsort [glob $platform_dir/lib/asap7sc7p5t_*_${corner_key}_*.lib]] {
  read_liberty -corner $corner $lib
}

# The SRAM macros have one typical model, which every corner uses
foreach lib {fakeram7_256x256 fakeram_256x128} {
  read_liberty -corner $corner $platform_dir/lib/$lib.lib
}
source $platform_dir/sav_rc.tcl

# ----------------------------------------------------------------------------
# Constraints without input drivers
# ----------------------------------------------------------------------------

# The timing model would count the clock port's driving cell into every arc,
# so it is written from a copy of the functional constraints without
# set_driving_cell
set model_sdc $build_dir/views_model_$corner.sdc
set channel [open $sdc_func r]
set lines {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    continue
  }
  lappend lines $line
}
close $channel
set channel [open $model_sdc w]
puts $channel "# Generated by flow/views.tcl from $sdc_func without set_driving_cell"
puts $channel [join $lines "\n"]
close $channel

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

# ASAP7 ships one extraction rule set and no typical RC corner, so the
# typical SPEF holds the same parasitics as the slow and fast ones.
# The constraints' reference register is chosen from the arrivals at read
# time, so the parasitics come first.
extract_all_corners $views_dir/sav_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc

# The model holds the clock's latency inside the block, not its source's
set_clock_latency -source 0 [all_clocks]
set liberty $views_dir/sav_$corner.lib
write_timing_model -scene $corner -library_name sav_$corner -cell_name sav $liberty

# Caveat at the head of the model
set channel [open $liberty r]
set model [read $channel]
close $channel
set channel [open $liberty w]
puts $channel "/* Timing model of sav, mode func, corner $corner ($corner_key cells), written by"
puts $channel "   flow/views.tcl from $source. The SRAM macros have a typical model only,"
puts $channel "   which serves this corner as well, so the figures are estimates. */"
puts -nonewline $channel $model
close $channel

puts "views for corner $corner in $views_dir"
