# ============================================================================
# held_route.tcl
# Routing of a layout ECO's changed nets with every other wire held
# ============================================================================

# No stage sources this file. Trial T15 ran it as the route of the
# unpoliced-profile ECO (flow/eco_unpoliced.tcl); it did not converge
# there, and the stage routes in its own session as before (run record
# *Run C12 and trial T15*).
#
# A detailed route on a routed block reroutes nets that the edit does not
# touch: its search-and-repair rips up neighbours of the first violations.
# Here the changed nets are routed in an OpenROAD session of their own,
# read from the edited block's DEF, in which every other signal and clock
# net has become a special net whose shapes are special wires, so that the
# global and detailed routers route only the changed nets and take the
# held shapes as fixed. Where the held shapes leave the router markers that
# it cannot mend, held nets at the markers are released in a further
# round. The routed nets' wires, and those of released nets that the
# router moved, are written out as the encoder steps that rebuild them, and
# the calling session replays those steps on its own database. Nothing
# else of that database is written again.
#
# A released net keeps its wire in the route session, but the session's
# global route gives it new guides that need not follow that wire, the
# likely cause of what T15 saw: the round with 122 released nets began
# with more violations (1,083) than the round with none (933) and ended
# with 109 markers.
#
# The route session runs flow/held_route_session.tcl; both sides source
# this file. Needs route_violations and set_route_layers from
# flow/backend_util.tcl.

# ----------------------------------------------------------------------------
# The ECO's side
# ----------------------------------------------------------------------------

# Routes NETS (dbNet objects of the current block, their wires already
# destroyed) in a session of their own with THREADS threads. STEM names
# the session's files: STEM.def (the block as edited), STEM_nets.txt,
# STEM_release.txt, STEM_session<round>.log, STEM_replay.tcl and
# STEM_drc.rpt.
#
# A held wire can cover every access point of a new cell's pin, and the
# router then leaves a short or a spacing marker that it cannot mend. A
# round whose route leaves markers releases the held nets that they name
# and those with a wire on M1 to M3 within RADIUS um of one: the next round
# reads the DEF again and lets those nets keep their wires as regular nets,
# which the router may move. Each round but the last stops after
# END_ITERS' first entry's iterations; the last round runs up to the
# second. A released net is written back only if its wire changed.
#
# Returns a dict: markers (the last round's count), held (nets held),
# boxes (their special boxes), rounds, released (names), routed (nets
# rebuilt here), seconds. A session that fails or does not finish, or a
# replay that does not rebuild every net, stops the step.
proc held_route {nets stem threads {rounds 3} {end_iters {6 20}} {radius 0.3}} {
  set block [ord::get_db_block]
  set def_file     $stem.def
  set names_file   $stem\_nets.txt
  set release_file $stem\_release.txt
  set replay       $stem\_replay.tcl
  set drc_report   $stem\_drc.rpt
  foreach path [concat [list $def_file $names_file $release_file $replay $drc_report] [glob -nocomplain $stem\_session*.log]] {
    file delete -force $path
  }
  write_def $def_file
  set channel [open $names_file w]
  foreach net $nets {
    puts $channel [$net getName]
  }
  close $channel

  set start [clock seconds]
  set released {}
  for {set round 1} {1} {incr round} {
    set channel [open $release_file w]
    puts $channel [join $released "\n"]
    close $channel
    set last [expr {$round >= $rounds}]
    set end_iter [lindex $end_iters [expr {$last ? 1 : 0}]]
    set log $stem\_session$round.log
    file delete -force $replay $drc_report
    set saved {}
    foreach {name value} [list HELD_DEF $def_file HELD_NETS $names_file HELD_RELEASE $release_file \
                            HELD_REPLAY $replay HELD_DRC $drc_report HELD_END_ITER $end_iter \
                            HELD_RADIUS $radius HELD_THREADS $threads] {
      lappend saved $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]
      set ::env($name) $value
    }
    set failed [catch {exec [info nameofexecutable] -threads $threads -no_init -no_splash \
                         -exit flow/held_route_session.tcl >& $log} message]
    foreach {name value} $saved {
      if {$value eq ""} {
        unset -nocomplain ::env($name)
      } else {
        set ::env($name) $value
      }
    }
    set summary ""
    if {[file exists $log]} {
      set channel [open $log r]
      regexp -line {^held_route: done (.*)$} [read $channel] -> summary
      close $channel
    }
    if {$failed || $summary eq "" || ![file exists $replay]} {
      utl::error FLW 130 "The held route session did not finish ($message); see $log."
    }
    set named [dict get $summary named]
    puts "held_route: round $round, [dict get $summary markers] markers, [llength $released] nets released, [llength $named] held nets named"
    if {[dict get $summary markers] == 0 || $last} {
      break
    }
    if {[llength $named] == 0} {
      # Nothing more to release: the last round's longer route follows
      set round [expr {$rounds - 1}]
    }
    set released [lsort -unique [concat $released $named]]
  }
  set seconds [expr {[clock seconds] - $start}]

  # The session's replay file calls held_wire once a net
  set ::held_rebuilt [dict create]
  source $replay
  set missing {}
  foreach net $nets {
    if {![dict exists $::held_rebuilt [$net getName]]} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 131 "The held route session returned no wire for [llength $missing] net(s): [lrange $missing 0 9]; see $log."
  }
  return [dict create held [dict get $summary held] boxes [dict get $summary boxes] \
            markers [dict get $summary markers] rounds $round released $released \
            moved [dict get $summary moved] routed [dict size $::held_rebuilt] seconds $seconds]
}

# Rebuilds the wire of net NAME from the encoder steps STEPS, written by
# held_wire_steps in the route session
proc held_wire {name steps} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set net   [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 132 "Held route: no net $name in the block."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach step $steps {
    set args [lassign $step kind]
    switch $kind {
      path {
        lassign $args layer type rule
        set layer [held_layer $tech $layer]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [held_rule $block $rule $layer]
        }
      }
      junction {
        lassign $args id layer type rule
        if {$rule eq ""} {
          $encoder newPath [dict get $ids $id] $type
        } else {
          utl::error FLW 133 "Held route: a junction with a rule on net $name is not replayed."
        }
      }
      short {
        lassign $args id layer type
        $encoder newPathShort [dict get $ids $id] [held_layer $tech $layer] $type
      }
      vwire {
        lassign $args id layer type
        $encoder newPathVirtualWire [dict get $ids $id] [held_layer $tech $layer] $type
      }
      point {
        lassign $args id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $args id via_name
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          utl::error FLW 134 "Held route: no technology via $via_name."
        }
        dict set ids $id [$encoder addTechVia $via]
      }
      via {
        lassign $args id via_name boxes
        dict set ids $id [$encoder addVia [held_block_via $block $tech $via_name $boxes]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst_name mterm_name
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm_name]}]
        if {$iterm eq "NULL"} {
          utl::error FLW 135 "Held route: no pin $inst_name/$mterm_name for net $name."
        }
        $encoder addITerm $iterm
      }
      bterm {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL"} {
          utl::error FLW 136 "Held route: no port [lindex $args 0] for net $name."
        }
        $encoder addBTerm $bterm
      }
      default {
        utl::error FLW 137 "Held route: unknown step $kind for net $name."
      }
    }
  }
  $encoder end
  dict set ::held_rebuilt $name 1
}

proc held_layer {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 138 "Held route: no layer $name."
  }
  return $layer
}

proc held_rule {block rule_name layer} {
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    utl::error FLW 139 "Held route: no non-default rule $rule_name."
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    utl::error FLW 139 "Held route: rule $rule_name has no rule for [$layer getName]."
  }
  return $layer_rule
}

# A block via of the route session: the one of the same name here if its
# boxes are the same, else a new via with those boxes
proc held_block_via {block tech name boxes} {
  set via [$block findVia $name]
  if {$via ne "NULL" && [held_via_boxes $via] eq $boxes} {
    return $via
  }
  set index 0
  while {[$block findVia ${name}_held$index] ne "NULL"} {
    incr index
  }
  set via [odb::dbVia_create $block ${name}_held$index]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $via [held_layer $tech $layer] $x1 $y1 $x2 $y2
  }
  return $via
}

proc held_via_boxes {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

# ----------------------------------------------------------------------------
# The route session's side
# ----------------------------------------------------------------------------

# Encoder steps that rebuild WIRE, as a list for held_wire. Opcodes as
# dbWireDecoder numbers them.
proc held_wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set type  [$decoder getWireType]
        set rule  ""
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [[[$decoder getRule] getNonDefaultRule] getName]
        }
        lappend steps [list path $layer $type $rule]
      } \
      $odb::dbWireDecoder_JUNCTION {
        set id    [$decoder getJunctionValue]
        set layer [[$decoder getLayer] getName]
        set type  [$decoder getWireType]
        set rule ""
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [[[$decoder getRule] getNonDefaultRule] getName]
        }
        lappend steps [list junction $id $layer $type $rule]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_VWIRE {
        lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        if {[$decoder getProperty] != 0} {
          utl::error FLW 140 "Held route: a point with a property on net [[$wire getNet] getName] is not replayed."
        }
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        if {[$decoder getProperty] != 0} {
          utl::error FLW 140 "Held route: a point with a property on net [[$wire getNet] getName] is not replayed."
        }
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        lappend steps [list via [$decoder getJunctionId] [$via getName] [held_via_boxes $via]]
      } \
      $odb::dbWireDecoder_RECT {
        # The decoder's getRect takes references, which Tcl cannot pass:
        # the four deltas are the op's own word and the three after it
        set index [$decoder getJunctionId]
        set deltas {}
        for {set k 0} {$k < 4} {incr k} {
          lappend deltas [$wire getData [expr {$index + $k}]]
        }
        lappend steps [list rect {*}$deltas]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } \
      $odb::dbWireDecoder_RULE {
        utl::error FLW 141 "Held route: a rule step out of place on net [[$wire getNet] getName]."
      } \
      default {
        utl::error FLW 141 "Held route: unknown opcode $op on net [[$wire getNet] getName]."
      }
  }
  return $steps
}

# Makes NET special, with each shape of its wire as a special box of the
# same layer and size (a via as the same via at the same place), and
# removes the wire. Returns the number of boxes.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set point [$shape cget -point]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  # Patches (RECT steps), which the path iterator leaves out: each is
  # placed from the last point, on the layer that the wire is on there
  set tech [[ord::get_db] getTech]
  set layer ""
  set x 0
  set y 0
  foreach step [held_wire_steps $wire] {
    set values [lassign $step kind]
    switch $kind {
      path {
        set layer [$tech findLayer [lindex $values 0]]
      }
      short - vwire {
        set layer [$tech findLayer [lindex $values 1]]
      }
      junction {
        # the next point gives the place
        set layer [$tech findLayer [lindex $values 1]]
      }
      point - point_ext {
        lassign $values id x y
      }
      tech_via {
        set via [$tech findVia [lindex $values 1]]
        set layer [held_via_other_layer [$via getBottomLayer] [$via getTopLayer] $layer]
      }
      via {
        set via [[ord::get_db_block] findVia [lindex $values 1]]
        set layer [held_via_other_layer [$via getBottomLayer] [$via getTopLayer] $layer]
      }
      rect {
        if {$layer eq ""} {
          utl::error FLW 142 "Held route: a patch on net [$net getName] has no layer."
        }
        lassign $values dx1 dy1 dx2 dy2
        odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        incr count
      }
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

proc held_via_other_layer {bottom top layer} {
  if {$layer eq ""} {
    return ""
  }
  if {[$layer getName] eq [$bottom getName]} {
    return $top
  }
  return $bottom
}
