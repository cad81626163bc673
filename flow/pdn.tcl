# ============================================================================
# pdn.tcl
# Supply rails, macro straps and M6/M7 mesh
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Follow-pin rails on M1 and M2
set rail_width     0.018
set rail_pitch     0.54

# M5 straps, which also cross the macros' M4 supply pins
set m5_width       0.12
set m5_spacing     0.072
set m5_pitch       5.4
set m5_offset      0.300

# M6 straps, the same pitch over the logic and the macro band (mesh C of
# the specification, section 10.3)
set m6_width       0.544
set m6_pitch       6.144
set m6_band_pitch  6.144
set m6_spacing     [expr {$m6_pitch / 2.0 - $m6_width}]

# M7 straps, the same over the whole core, VDD and VSS evenly apart
set m7_width       0.544
set m7_pitch       3.072
set m7_spacing     [expr {$m7_pitch / 2.0 - $m7_width}]
set m7_offset      0.300

# V6 arrays at the default 34 nm spacing break the deck's 45 nm rule
set v6_cut_pitch   {0.078 0.078}

file mkdir $build_dir/reports

read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro band extent
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set band_top  [$core yMin]
set macros    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set macros       [lsort -unique $macros]
set band_height  [expr {double($band_top - [$core yMin]) / $dbu}]
set band_straps  [expr {int(floor($band_height / $m6_band_pitch))}]
set logic_offset [expr {ceil(($band_height + $macro_halo) / $m6_band_pitch) * $m6_band_pitch}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# Straps snap to the routing tracks, since M6 and M7 take wires in their own
# direction on the track grid only (RIGHTWAYONGRIDONLY)
add_pdn_stripe -grid core -layer M5 -snap_to_grid -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -snap_to_grid -width $m6_width -spacing $m6_spacing -pitch $m6_band_pitch \
  -offset [expr {$m6_band_pitch / 2.0}] -number_of_straps $band_straps
add_pdn_stripe -grid core -layer M6 -snap_to_grid -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $logic_offset
add_pdn_stripe -grid core -layer M7 -snap_to_grid -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The core's M5 straps run over the macros, which block M1 to M4 only, and
# take the macros' M4 supply pins by V4
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set report [open $build_dir/reports/3_pdn.rpt w]
puts $report "unconnected supply pins  [llength $unconnected]"
foreach pin [lrange $unconnected 0 19] {
  puts $report "  $pin"
}
close $report

check_power_grid -net VDD -error_file $build_dir/reports/3_pdn_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/3_pdn_vss.rpt

if {[llength $unconnected] > 0} {
  utl::error FLW 10 "[llength $unconnected] supply pins are on no net, first [lindex $unconnected 0]."
}

write_db $build_dir/3_pdn.odb
