# ============================================================================
# check_floorplan_negative.tcl
# Floorplan check on a database with planted faults
# ============================================================================

source flow/settings.tcl

set good_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
set bad_dir $build_dir/check_negative
set bad_db  $bad_dir/faulty.odb
file mkdir $bad_dir

read_db $good_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# The westmost macro turned upright, so that its pins face the pass column
set west_macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {$west_macro eq "" || [[$inst getBBox] xMin] < [[$west_macro getBBox] xMin]} {
      set west_macro $inst
    }
  }
}
$west_macro setPlacementStatus PLACED
$west_macro setOrient R0
$west_macro setPlacementStatus FIRM

# The descriptor valid pin moved from the west edge to the east edge
set pin_box [[lindex [[$block findBTerm desc_valid] getBPins] 0] getBBox]
set die     [$block getDieArea]
set dbu     [$block getDbUnitsPerMicron]
place_pin \
  -pin_name desc_valid \
  -layer    $pin_layer_hor \
  -location [list [expr {double([$die xMax]) / $dbu}] [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]] \
  -pin_size [list [expr {double([$pin_box dx]) / $dbu}] [expr {double([$pin_box dy]) / $dbu}]] \
  -force_to_die_boundary

# The clock port moved from the middle of the north edge to its east end
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
place_pin \
  -pin_name clk \
  -layer    $pin_layer_ver \
  -location [list [expr {double([$die xMax]) / $dbu - 10.0}] [expr {double([$die yMax]) / $dbu}]] \
  -pin_size [list [expr {double([$pin_box dx]) / $dbu}] [expr {double([$pin_box dy]) / $dbu}]] \
  -force_to_die_boundary

write_db $bad_db

# ----------------------------------------------------------------------------
# The check must fail and name every fault
# ----------------------------------------------------------------------------

set ::env(CHECK_DB) $bad_db
set status [catch {exec openroad -exit -no_init scripts/check_floorplan.tcl 2>@1} output]
puts $output

set expected {
  "session pair is R0 and R0, not MY and R0"
  "port desc_valid is on the east edge"
  "planned north middle"
}
set missing {}
foreach message $expected {
  if {[string first $message $output] < 0} {
    lappend missing $message
  }
}
if {!$status} {
  utl::error CHK 10 "The floorplan check passed a database with planted faults."
}
if {[llength $missing] > 0} {
  utl::error CHK 11 "The floorplan check missed: [join $missing {; }]"
}
puts "Negative test passed: the floorplan check failed on every planted fault."
