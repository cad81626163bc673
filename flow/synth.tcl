# ============================================================================
# synth.tcl
# Flat Yosys synthesis of sav to RVT and LVT
# ============================================================================

yosys -import

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set rtl_files    [setting RTL_FILES]
set window_depth [setting WINDOW_DEPTH]
set platform     [setting PLATFORM_DIR build/platform]
set out_dir      [setting SYNTH_DIR build/sav]
set period_ps    [setting CLOCK_PERIOD_PS 1111]
set abc_margin   [setting ABC_MARGIN_PS 300]
set abc_load_ff  [setting ABC_LOAD_FF 3.9]
set lcu_map      [setting LCU_MAP_FILE]

file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries: slow corner, RVT and LVT
# ----------------------------------------------------------------------------

set flavours {RVT LVT}
set logic_libs {}
foreach flavour $flavours {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123} {
    lappend logic_libs $platform/lib/asap7sc7p5t_[format $group $flavour].lib
  }
}
set flop_lib   $platform/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $platform/lib/fakeram7_256x256.lib $platform/lib/fakeram_256x128.lib]

foreach lib [concat $logic_libs $macro_libs] {
  if {![file exists $lib]} {
    error "synth.tcl: $lib is missing; run make setup"
  }
}

# Cells that ABC and the flop mapper must leave alone. DFFHQx4 has no scan
# twin, so flops go to DFFHQNx1 to x3, which the floorplan swaps to SDFH.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DH*
  DL*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach lib [concat $logic_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}

# ----------------------------------------------------------------------------
# Read cells as black boxes, then the RTL
# ----------------------------------------------------------------------------

foreach lib [concat $logic_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The macros stay the Liberty black boxes even where a model is listed
set slang_args [list --top sav -G WINDOW_DEPTH=$window_depth --ignore-assertions --no-implicit-memories]
foreach macro {fakeram7_256x256 fakeram_256x128} {
  lappend slang_args --blackboxed-module $macro
}
foreach directory [setting RTL_INCLUDES " "] {
  lappend slang_args -I $directory
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top sav

# Register variables are split into bits and marked while each flop still
# drives its own variable. When opt_clean merges a register bit with the
# ports that it feeds, the marked name is kept. Flops are named after these
# bits below, and the constraints find the crossing registers by them.
splitnets {t:$*dff*} {%co:+[Q]} {t:$*dff*} %d
setattr -set sav_register 1 {t:$*dff*} {%co:+[Q]} {t:$*dff*} %d

# ----------------------------------------------------------------------------
# Generic synthesis, without ABC
# ----------------------------------------------------------------------------

# ABC runs once, at the end, on the generic gates. Adders keep the
# Kogge-Stone carry network of the extra map and the refill products are
# Booth-encoded. No full-adder cells are extracted, because FAx1 and HAxp5
# are slow at SS.
synth -top sav -flatten -noabc -booth -extra-map $lcu_map

chformal -remove
delete t:\$print
opt_clean

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Each flop is named after the register bit that it drives, so that the
# equivalence check can pair registers by name
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping, timing-driven
# ----------------------------------------------------------------------------

set abc_delay [expr {$period_ps - $abc_margin}]
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load $abc_load_ff"
close $constraints

# Delay-aware area mapping (&nf) to the target, then buffering and gate
# sizing. On this design it gave a quarter fewer cells and less negative
# slack than the delay mapper (map -B 0.9). Yosys puts "-D target" in place
# of each {D}.
set abc_script "+strash;&get,-n;&dch;&nf,{D};&put;buffer,-c;topo;stime,-c;upsize,{D},-c;dnsize,{D},-c;stime,-p"

abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $out_dir/abc.constr -D $abc_delay

splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Constants and feed-throughs
# ----------------------------------------------------------------------------

hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -q -o $out_dir/synth_stat_yosys.txt stat {*}$liberty_args

# Counts from the statistics table: count, area, cell type
set stat [open $out_dir/synth_stat_yosys.txt]
set stat_text [read $stat]
close $stat

set types {}
foreach {line count type} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|fakeram\S*)\s*$} $stat_text] {
  dict set types $type $count
}
if {![regexp {Chip area for module '\\sav': ([0-9.]+)} $stat_text -> area]} {
  error "synth.tcl: no chip area in the statistics"
}

set total  0
set flops  0
set macros 0
set gates  0
set by_vt  {RVT 0 LVT 0 SLVT 0}
dict for {type count} $types {
  incr total $count
  if {[string match fakeram* $type]} {
    incr macros $count
  } elseif {[string match DFF* $type] || [string match SDF* $type]} {
    incr flops $count
  } elseif {[string match ICG* $type]} {
    incr gates $count
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $type -> tag]} {
    dict incr by_vt [dict get {R RVT L LVT SL SLVT} $tag] $count
  }
}

set report [open $out_dir/synth_stats.txt w]
puts $report "design           sav"
puts $report "window_depth     $window_depth"
puts $report "abc_delay_ps     $abc_delay"
puts $report "cells            $total"
puts $report "flops            $flops"
puts $report "clock_gates      $gates"
puts $report "macros           $macros"
puts $report "logic_cells      [expr {$total - $flops - $gates - $macros}]"
dict for {flavour count} $by_vt {
  puts $report [format "%-16s %d" cells_$flavour $count]
}
puts $report "area_um2         $area"
puts $report ""
puts $report "Cells by type"
foreach type [lsort [dict keys $types]] {
  puts $report [format "  %-34s %7d" $type [dict get $types $type]]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.part
file rename -force $out_dir/synth.v.part $out_dir/synth.v
