# ============================================================================
# platform.tcl
# Seven-metal ASAP7 views and timing corners
# ============================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform"}]

# Technology and cells, unless a stage database brought them
if {![ord::db_has_tech]} {
  read_lef $platform_dir/sav_tech.lef
  foreach lef {
    asap7sc7p5t_28_R_1x_220121a
    asap7sc7p5t_28_L_1x_220121a
    asap7sc7p5t_28_SL_1x_220121a
    fakeram7_256x256
    fakeram_256x128
  } {
    read_lef $platform_dir/lef/$lef.lef
  }
}

# Corners
# The SRAMs ship one typical view, which serves both corners (OpenSTA warns
# that the library is read twice). The constraints give it the larger derate
# that a typical-only view needs.
define_corners slow fast

# The kit's Liberty has arcs from output ports (STA-1212), and its FF SIMPLE
# RVT file is a later release whose XOR arcs differ from SS (STA-1111).
suppress_message STA 1212
suppress_message STA 1111

foreach lib [lsort [glob $platform_dir/lib/asap7sc7p5t_*_SS_*.lib]] {
  read_liberty -corner slow $lib
}
foreach lib [lsort [glob $platform_dir/lib/asap7sc7p5t_*_FF_*.lib]] {
  read_liberty -corner fast $lib
}
foreach lib {fakeram7_256x256 fakeram_256x128} {
  read_liberty -corner slow $platform_dir/lib/$lib.lib
  read_liberty -corner fast $platform_dir/lib/$lib.lib
}

# Cells kept out of repair: the narrow drive cells crowd the pins, DFFHQx4
# has no scan twin and SLVT is left to setup repair after placement
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQ*_ASAP7*
}
set slvt_cells *_ASAP7_75t_SL

# Wire parasitics and the cell limits, once a design is loaded
if {[ord::get_db_block] ne "NULL"} {
  source $platform_dir/sav_rc.tcl
  set_dont_use $dont_use_cells
  set_dont_use $slvt_cells
}
