# ============================================================================
# timing_setup.tcl
# Layout, parasitics and constraints of one mode and corner
# ============================================================================

# Sourced by the project's timing checks, each of which defines 'fail'. One
# corner is loaded, so that no figure mixes corners.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set design       [setting CHECK_DESIGN build/sav/final.odb]
set spef         [setting CHECK_SPEF]
set mode         [setting CHECK_MODE]
set sdc          [setting CHECK_SDC]
set corner       [setting CHECK_CORNER]
set top          [setting CHECK_TOP sav]
set platform_dir [setting PLATFORM_DIR build/platform]

set corner_libs  {slow SS fast FF}
if {![dict exists $corner_libs $corner]} {
  fail "corner $corner is none of [dict keys $corner_libs]"
}
foreach file [list $design $spef $sdc] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}

# ----------------------------------------------------------------------------
# Design and Liberty
# ----------------------------------------------------------------------------

# A netlist serves the project's small test cases
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform_dir/sav_tech.lef
  foreach lef [lsort [glob $platform_dir/lef/*.lef]] {
    read_lef $lef
  }
}

# The kit's Liberty has arcs from output ports (STA-1212), and its FF SIMPLE
# RVT file is a later release whose XOR arcs differ from SS (STA-1111)
suppress_message STA 1212
suppress_message STA 1111

set libs [lsort [glob $platform_dir/lib/asap7sc7p5t_*_[dict get $corner_libs $corner]_*.lib]]
lappend libs $platform_dir/lib/fakeram7_256x256.lib $platform_dir/lib/fakeram_256x128.lib
foreach lib $libs {
  read_liberty $lib
}
if {[file extension $design] ne ".odb"} {
  read_verilog $design
  link_design $top
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc

# Every loaded net carries parasitics. Input bits that drive nothing have
# no wires, and the annotation report lists them too.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found\s+\d+\s+unannotated} $annotation]} {
  fail "no parasitic annotation report: $annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} {
    continue
  }
  set objects [get_ports -quiet $driver]
  if {[llength $objects] == 0} {
    set objects [get_pins -quiet $driver]
  }
  if {[llength $objects] == 0} {
    fail "the annotation report names $driver, which is no port or pin"
  }
  if {[llength [get_fanout -from $objects -flat -pin_levels 1]] > 1} {
    lappend unannotated $driver
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets have no parasitics in $spef, such as [lrange $unannotated 0 4]"
}
