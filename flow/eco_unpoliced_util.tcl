# ============================================================================
# eco_unpoliced_util.tcl
# Procedures of the unpoliced-profile layout ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

# The platform times the slow and fast corners. Sign-off reads the typical
# one too, so the report adds it with the TT cells and the SRAMs' one
# typical view. The platform sets the wire parasitics, which the estimator
# keeps by corner, right after it defines its corners, so the typical
# corner joins that definition while platform.tcl is sourced.
proc source_platform_with_typical {} {
  global platform_dir
  rename ::define_corners ::platform_define_corners
  proc ::define_corners {args} {
    ::platform_define_corners {*}$args typ
  }
  uplevel #0 source flow/platform.tcl
  rename ::define_corners {}
  rename ::platform_define_corners ::define_corners
  foreach lib [lsort [glob $platform_dir/lib/asap7sc7p5t_*_TT_*.lib]] {
    read_liberty -corner typ $lib
  }
  foreach lib {fakeram7_256x256 fakeram_256x128} {
    read_liberty -corner typ $platform_dir/lib/$lib.lib
  }
}

# ----------------------------------------------------------------------------
# Edit points
# ----------------------------------------------------------------------------

# The timer's name of a database instance or net, whose database name
# carries escaped brackets
proc timer_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Synthesis keeps each register's RTL name and appends the flop type
# ($_DFF_P_, $_SDFFCE_PN0P_ and so on). Returns a dict of RTL name and
# instance; a name found never or more than once stops the stage.
proc find_registers {block rtl_names} {
  set found [dict create]
  foreach name $rtl_names {
    dict set found $name {}
  }
  foreach inst [$block getInsts] {
    set name [timer_name $inst]
    set cut  [string first {$_} $name]
    if {$cut > 0 && [dict exists $found [string range $name 0 [expr {$cut - 1}]]]} {
      dict lappend found [string range $name 0 [expr {$cut - 1}]] $inst
    }
  }
  dict for {name insts} $found {
    if {[llength $insts] != 1} {
      utl::error FLW 90 "Register $name is found [llength $insts] times in the database, not once."
    }
    set inst [lindex $insts 0]
    if {![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
      utl::error FLW 91 "Register $name ([[$inst getMaster] getName]) is not a flop with D and QN."
    }
    if {[[$inst findITerm D] getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} {
      utl::error FLW 92 "Register $name has no net on D or QN."
    }
    dict set found $name $inst
  }
  return $found
}

# ----------------------------------------------------------------------------
# New gates
# ----------------------------------------------------------------------------

# A gate whose input pins take the given nets and whose output drives a new
# net named after the gate. The net's name must differ from the gate's,
# since SPEF names a net's inner nodes NET:INDEX, which the timer reads as
# a pin of an instance of that name. Returns the instance.
proc add_gate {block name master_name inputs} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 93 "No cell $master_name in the libraries."
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 94 "Instance $name exists already: the start database carries the change."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm Y] connect [odb::dbNet_create $block ${name}_net]
  return $inst
}

proc gate_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# A gate in front of an instance pin: the pin leaves its net for the gate's
# output, and the gate's A input takes that net, so that other loads keep
# it. The other inputs take the given nets.
proc add_gate_before {block name master_name iterm {inputs {}}} {
  set old_net [$iterm getNet]
  $iterm disconnect
  set inst [add_gate $block $name $master_name [concat [list A $old_net] $inputs]]
  $iterm connect [gate_output $inst]
  return $inst
}

# ----------------------------------------------------------------------------
# Placement at the centroid of the pins
# ----------------------------------------------------------------------------

# Points that a new cell's pins reach: the driver of each input net and the
# loads of the output net. New cells without a place yet are skipped.
proc pin_partners {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm || [$iterm isOutputSignal] == [$other isOutputSignal]} {
        continue
      }
      set other_inst [$other getInst]
      if {[dict exists $placed [$other_inst getName]]} {
        lappend points [dict get $placed [$other_inst getName]]
      } elseif {[$other_inst isPlaced]} {
        lappend points [iterm_center $other]
      }
    }
  }
  return $points
}

# Each new cell goes to the centroid of the pins that it reaches, in sweeps
# until the places settle, since a cell between two new cells has no
# placed partner at first. Returns a dict of name and centre point.
proc place_at_centroids {insts sweeps} {
  set placed [dict create]
  for {set sweep 0} {$sweep < $sweeps} {incr sweep} {
    foreach inst $insts {
      set points [pin_partners $inst $placed]
      if {[llength $points] == 0} {
        continue
      }
      set sx 0
      set sy 0
      foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
      }
      dict set placed [$inst getName] [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
  }
  foreach inst $insts {
    lassign [dict get $placed [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  return $placed
}

# ----------------------------------------------------------------------------
# Slack of the edited endpoints
# ----------------------------------------------------------------------------

# Setup and hold slack in ps of a pin at a scene, or "-" where no path ends
# there. Each path's slack is read before the next search, which frees it.
proc pin_slack {pin scene side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to $pin] 0]
  return [expr {$path eq "" ? "-" : [get_property $path slack]}]
}

# Worst slack in ps of the paths that start at the given registers
proc from_slack {insts scene side} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -from $insts -sort_by_slack] 0]
  return [expr {$path eq "" ? "-" : [get_property $path slack]}]
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router stops (DRT-1231) on a pin without access point, often on a net
# that was not touched. That net loses its wires as well and the route runs
# again, up to the given number of runs. Returns the runs and the nets
# added.
proc route_past_access_stops {drc_report runs} {
  set block [ord::get_db_block]
  set added {}
  for {set run 1} {1} {incr run} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [list $run $added]
    }
    set stopped {}
    foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [sta::sta_to_db_pin [get_pins -quiet [string map {\\ ""} $name]]]
      }
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
        lappend stopped [$iterm getNet]
      }
    }
    if {[llength $stopped] == 0 || $run >= $runs} {
      utl::error FLW 95 "Detailed routing stopped after $run run(s): $message"
    }
    foreach net $stopped {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend added $net
    }
  }
}
