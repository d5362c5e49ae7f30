# Detailed routing helpers shared by the top's routing repair and its timing ECO
# The caller sets ::stage to its stage name, which names its log, and ::block and ::logs.

# Markers of a violation report: type, layer, box in um, nets and instances named as sources
proc read_markers {path} {
  if {![file exists $path]} {
    error "$::stage: no violation report $path"
  }
  set f [open $path]
  set lines [split [read $f] "\n"]
  close $f
  set markers {}
  set current {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    } elseif {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set current [dict create type $type nets {} insts {}]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict lappend current nets $name
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          dict lappend current insts $name
        }
      }
    } elseif {[regexp {^\s*comment:} $line]} {
      continue
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
                 x1 y1 x2 y2 layer]} {
      if {$current eq ""} {
        error "$::stage: a box without a violation type in $path: $line"
      }
      dict set current box [list $x1 $y1 $x2 $y2]
      dict set current layer $layer
      lappend markers $current
      set current {}
    } else {
      error "$::stage: unparsed line in $path: $line"
    }
  }
  return $markers
}

# A net or instance by the name that the report prints, which leaves out the database's escapes of brackets
proc find_named {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Route again after the wires of the given nets are removed
# A pin without an access point (DRT-1231) on a net that was not touched stops the router at the end of its first
# pass. The router names the pin only in the log, which the make recipe writes to logs/STAGE.log, so the pin is
# read from there; its net is rerouted as well, and the router runs again.
proc reroute {nets report} {
  global block logs
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    if {![catch {detailed_route -output_drc $report -droute_end_iter 16 -verbose 1} message]} {
      return
    }
    if {![regexp {DRT-1231} $message]} {
      error "$::stage: detailed routing stopped: $message"
    }
    after 2000
    set log $logs/$::stage.log
    if {![file exists $log]} {
      error "$::stage: DRT-1231, and no log $log to read the pin from"
    }
    set f [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $f]]
    close $f
    set added 0
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [find_named Inst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "$::stage: DRT-1231 names $pin, whose instance is not in the database"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$::stage: DRT-1231 names $pin, which has no net"
      }
      set net [$iterm getNet]
      if {[lsearch -exact $nets $net] < 0} {
        puts "$::stage: DRT-1231 on $pin, rerouting [$net getName] as well"
        lappend nets $net
        incr added
      }
    }
    if {!$added} {
      error "$::stage: DRT-1231 again on no new pin"
    }
  }
  error "$::stage: detailed routing stopped four times on pins without access"
}


# Shapes of a routed wire: segments and vias along its paths, then its patches
# The path iterator leaves out the router's patches (RECT), so they are read from the wire's raw data, in the
# order of the decoder's RECT steps, and placed against the point before each one.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Find the layer and reference point of each patch
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set anchors {}
  set point {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_SHORT ||
        $opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lappend anchors [list $layer {*}$point]
    }
  }
  if {![llength $anchors]} {
    return $shapes
  }

  # Read each patch's offsets from the raw data
  # A patch is raw opcode 14 (WOP_RECT) under a five-bit mask, followed by three operands.
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  if {[llength $offsets] != [llength $anchors]} {
    error "$::stage: [[$wire getNet] getName] has [llength $anchors] patches but [llength $offsets] in its data"
  }
  foreach anchor $anchors offset $offsets {
    lassign $anchor layer x y
    lassign $offset dx1 dy1 dx2 dy2
    lappend shapes [list box $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  return $shapes
}

# Route the given nets again and keep every other wire as it is
# The router reroutes every regular signal net in its first pass. Each other signal net is held for the run as a
# special net: its wire is detached and its shapes are copied into a special wire, which the router treats as
# fixed. Its global routes are set aside too, since the router stops on a special net's guides (DRT-0218).
# Afterwards the copies are removed, and the wires and guides attached again, unchanged. The held nets are never
# routed, so an untouched pin without an access point (DRT-1231) cannot stop the run.
#
# The router's checker does not hold a new wire to the corner-to-corner spacing of M2 and M3 (LEF58_CORNERSPACING,
# 20 nm) against a special net's shapes. Run reset-3's reroute of 74 nets so left 34 such violations, each between a
# rerouted net and a held one, where the router reported no marker. On that database, drt::check_drc with only the
# rerouted nets regular found 1 corner-spacing marker in the queue's and the tracker's regions, against 56 with
# every net regular (counts that include false markers at the checker's tile edges); with the held shapes copied as
# routing obstructions as well, it found 63 in the tracker's region, all but one between a rerouted net and an
# obstruction. So the held shapes on M2 and M3 that lie within 0.3 um of a guide of a net to route, on any layer,
# are copied as obstructions for the run, and removed after it. The router leaves a guide's layer: with copies only
# near guides of the same layer, the same reroute left 9 corner-spacing violations, 6 of them where run reset-3 had
# one, and the one looked at was an M3 wire where its net had only an M2 guide. In the check above, copies of every
# held shape in the tracker's region took OpenROAD past the machine's 47 GB of memory, and copies of those near the
# guides on every layer, M1 and the cut layers included, to 29 GB.
proc hold_obstruction_bins {nets} {
  global block
  set margin [ord::microns_to_dbu 0.3]
  set bin [ord::microns_to_dbu 1.0]
  set bins [dict create]
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set i [expr {([$box xMin] - $margin) / $bin}]} {$i <= ([$box xMax] + $margin) / $bin} {incr i} {
        for {set j [expr {([$box yMin] - $margin) / $bin}]} {$j <= ([$box yMax] + $margin) / $bin} {incr j} {
          dict set bins $i,$j 1
        }
      }
    }
  }
  return $bins
}
proc hold_obstruction {bins layer x1 y1 x2 y2} {
  global block
  set name [$layer getName]
  if {$name ni {M2 M3}} {
    return 0
  }
  set bin [ord::microns_to_dbu 1.0]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {[dict exists $bins $i,$j]} {
        lappend ::held_obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
        return 1
      }
    }
  }
  return 0
}
proc route_holding_others {nets report} {
  global block
  set started [clock milliseconds]
  set selected [dict create]
  foreach net $nets {
    dict set selected [$net getName] 1
  }
  set bins [hold_obstruction_bins $nets]
  set ::held_obstructions {}

  # Hold every other signal net
  set held {}
  set shape_count 0
  foreach net [$block getNets] {
    if {[dict exists $selected [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [wire_shapes $wire]
      $wire detach
      set special [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y
          odb::dbSBox_create $special $via $x $y NONE
          foreach box [$via getBoxes] {
            if {[set layer [$box getTechLayer]] ne "NULL"} {
              hold_obstruction $bins $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
          }
        } else {
          lassign $shape kind layer x1 y1 x2 y2
          odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
          hold_obstruction $bins $layer $x1 $y1 $x2 $y2
        }
      }
      incr shape_count [llength $shapes]
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $net setSpecial
    lappend held $net $wire $guides
  }
  puts [format "%s: %d nets held with %d shapes, %d obstruction copies on M2 and M3, %d nets to route (%.0f s)" \
    $::stage [expr {[llength $held] / 3}] $shape_count [llength $::held_obstructions] [llength $nets] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]

  # Remove the stored access points
  # The router crashed while it stored its access points (signal 11 in dbITerm::setAccessPoint) when those of the
  # earlier routing were still in the database. It stores new ones for the pins that it routes.
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }

  # Remove the wires of the nets to route
  foreach net $nets {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Route
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]

  # Remove the obstruction copies and release the held nets
  foreach obstruction $::held_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::held_obstructions {}
  set rewired 0
  foreach {net wire guides} $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      incr rewired
      odb::dbWire_destroy [$net getWire]
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
    }
  }
  if {$failed} {
    error "$::stage: detailed routing stopped: $message"
  }
  if {$rewired} {
    error "$::stage: the router wired $rewired held nets"
  }
  foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "$::stage: [$net getName] has no wire after routing"
    }
  }
  puts [format "%s: %d nets rerouted, every other wire kept (%.0f s)" $::stage [llength $nets] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Reroute the given nets, and held nets named at the markers left
# A held wire cannot give way to a new one, so a net that the router names at a marker is rerouted in the next
# round. Returns the nets rerouted in the last round.
proc reroute_only {nets report} {
  for {set round 1} {$round <= 3} {incr round} {
    route_holding_others $nets $report
    set markers [read_markers $report]
    puts "$::stage: round $round, [llength $nets] nets rerouted, [llength $markers] markers"
    set added 0
    foreach marker $markers {
      foreach name [dict get $marker nets] {
        set net [find_named Net $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
          puts "$::stage: $name is named at a marker, rerouting it as well"
          lappend nets $net
          incr added
        }
      }
    }
    if {!$added} break
  }
  return $nets
}
