# ============================================================================
# slvt_share.tcl
# SLVT share of the standard cells
# ============================================================================

# Counted: every standard cell with a function, that is logic, flops, clock
# gates, tie cells and the buffers and inverters of the clock tree and of
# repair. Not counted: macros, and the physical-only fill, decap and tap
# cells. Those are placed from one fixed flavour to fill rows and wells, so
# their number follows the core area and would dilute the share.

set design       $::env(CHECK_DESIGN)
set top          [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "sav"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform"}]
set max_share    25.0

proc fail {message} {
  puts "slvt_share: FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {![file isfile $design]} {
  fail "$design does not exist"
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform_dir/sav_tech.lef
  foreach lef [lsort [glob $platform_dir/lef/*.lef]] {
    read_lef $lef
  }
  read_verilog $design
  link_design $top
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set counted {R 0 L 0 SL 0}
set excluded {macro 0 fill 0 decap 0 tap 0 endcap 0}
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {[string match BLOCK* $type]} {
    dict incr excluded macro
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr excluded tap
  } elseif {[string match ENDCAP* $type]} {
    dict incr excluded endcap
  } elseif {$type eq "CORE_SPACER"} {
    dict incr excluded [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counted $flavour
  } else {
    lappend unknown $name
  }
}

if {[llength $unknown] > 0} {
  fail "cells of no known flavour: [lsort -unique $unknown]"
}
set total [expr {[dict get $counted R] + [dict get $counted L] + [dict get $counted SL]}]
if {$total == 0} {
  fail "$design holds no standard cells"
}
set share [expr {100.0 * [dict get $counted SL] / $total}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "design            $design"
puts [format "cells counted     %d" $total]
puts [format "  RVT             %d" [dict get $counted R]]
puts [format "  LVT             %d" [dict get $counted L]]
puts [format "  SLVT            %d" [dict get $counted SL]]
puts [format "not counted       %s" $excluded]
puts [format "SLVT share        %.2f %% (limit %.0f %%)" $share $max_share]

if {$share > $max_share} {
  fail [format "SLVT share %.2f %% is over %.0f %%" $share $max_share]
}
puts "slvt_share: PASS"
