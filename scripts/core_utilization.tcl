# ============================================================================
# core_utilization.tcl
# Core utilization of a database against the plan
# ============================================================================

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "build/sav/final.odb"}]

proc fail {message} {
  puts "core_utilization: FAIL: $message"
  exit 1
}

# Planned utilization and aspect ratio
source flow/settings.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file isfile $design]} {
  fail "$design does not exist"
}
if {[catch {read_db $design} message]} {
  fail "$design cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  fail "$design has no core area"
}

# ----------------------------------------------------------------------------
# Areas by kind, in um2
# ----------------------------------------------------------------------------

set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set count {cells 0 taps 0 macros 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[string match BLOCK* $type]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cells
  }
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count $kind
}

set core_area   [expr {$core_width * $core_height}]
set used        [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set measured    [expr {$used / $core_area}]
set aspect      [expr {$core_width / $core_height}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "design               $design"
puts [format "die                  %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "core                 %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts [format "aspect ratio         %.3f die, %.3f core (plan %.2f)" \
  [expr {double([$die dx]) / [$die dy]}] $aspect $aspect_ratio]
foreach kind {cells taps macros fill} {
  puts [format "%-20s %7d  %10.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "utilization          %.1f %% (cells, taps and macros over the core)" [expr {100.0 * $measured}]]
puts [format "plan                 %.1f %% at the start, %.1f %% ceiling when placed" \
  [expr {100.0 * $utilization}] [expr {100.0 * $utilization_ceiling}]]
puts [format "growth               %+.1f points over the start" [expr {100.0 * ($measured - $utilization)}]]
puts "core_utilization: REPORTED"
