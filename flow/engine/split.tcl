# Slew repair by buffers on a routed database, shared by the top's timing ECO and its second pass
# The caller sources reroute.tcl, sets ::stage, ::block and ::dbu, and before splitting sets ::split_master,
# ::split_prefix, ::split_buffers and ::split_places and defines start_incremental, which starts the global router's
# incremental mode ahead of the first edit.
#
# Threshold swaps left 31 pins over the 320 ps slew limit on run reset-2's routed database. One BUFx16f drove the
# scan enable of 88 of the queue's clock gates and another that of 59 pins of the tracker, and their farthest pins
# saw the load and the wire of the whole net; a shard's scan output drove a port buffer 112 um away on M2 and M3.
# The loads of a net with more than four are halved along the longer side of their bounding box until each group
# has at most 24 pins within 30 um; every group but the one nearest the driver gets a buffer at its centre. A net
# with at most four loads gets one buffer halfway along its wire, which drives the loads nearer to it than to the
# driver. A buffer only adds to hold slack; the setup slack of the split nets' paths is read again on the rerouted
# and extracted database. The buffers are LVT, which keeps the SLVT share.

proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Pins over their slew limit in the timer's report
proc slew_violators {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc load_groups {loads} {
  global dbu
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 1 || ([llength $loads] <= 24 && max($width, $height) <= 30 * $dbu)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
# The point of a net's wire on M2 to M6, off the shards, whose distances to the driver and to a load differ least
proc route_midpoint {net driver_x driver_y load_x load_y} {
  set best [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
  set best_score ""
  if {[$net getWire] eq "NULL"} {
    return $best
  }
  foreach item [wire_shapes [$net getWire]] {
    if {[lindex $item 0] ne "box"} continue
    lassign $item kind layer x1 y1 x2 y2
    if {[$layer getName] ni {M2 M3 M4 M5 M6}} continue
    if {$x2 - $x1 >= $y2 - $y1} {
      set middle [expr {($y1 + $y2) / 2}]
      set points [list [list $x1 $middle] [list $x2 $middle]]
    } else {
      set middle [expr {($x1 + $x2) / 2}]
      set points [list [list $middle $y1] [list $middle $y2]]
    }
    foreach point $points {
      lassign $point x y
      set score [expr {abs(abs($x - $driver_x) + abs($y - $driver_y) - abs($x - $load_x) - abs($y - $load_y))}]
      if {$best_score eq "" || $score < $best_score} {
        set best_score $score
        set best $point
      }
    }
  }
  return $best
}
proc split_buffer {net x y loads} {
  global block split_master split_buffers split_prefix
  start_incremental
  set buffer [odb::dbInst_create $block $split_master "${split_prefix}_buffer_$split_buffers"]
  $buffer setLocation [expr {$x - [$split_master getWidth] / 2}] [expr {$y - [$split_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set ::split_places [$buffer getName] [list $x $y]
  set output [odb::dbNet_create $block "${split_prefix}_net_$split_buffers"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  incr split_buffers
}
proc split_slew_nets {names} {
  global block dbu split_buffers split_prefix
  set split_nets [dict create]
  foreach name $names {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} continue
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    if {$net ne "NULL"} {
      dict set split_nets [$net getName] $net
    }
  }
  dict for {name net} $split_nets {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    set clock_loads [llength [lsearch -all -inline -regexp [lmap load $loads {[[lindex $load 0] getMTerm] getName}] {^(CLK|GCLK)$}]]
    if {$driver eq "NULL" || [llength [$net getBTerms]] || $clock_loads} {
      puts "$::stage: slew on $name left alone: it has no cell driver, or a port or clock pin"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[llength $loads] <= 4} {
      # The load farthest from the driver sets the midpoint
      set far [lindex [lsort -integer -decreasing -index 0 [lmap load $loads {
        list [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}] {*}[lrange $load 1 2]
      }]] 0]
      lassign [route_midpoint $net $driver_x $driver_y [lindex $far 1] [lindex $far 2]] x y
      set moved {}
      foreach load $loads {
        lassign $load iterm load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)} {
          lappend moved $iterm
        }
      }
      if {![llength $moved]} {
        puts "$::stage: slew on $name left alone: no load lies nearer to the middle of its wire than to its driver"
        continue
      }
      split_buffer $net $x $y $moved
      puts [format "$::stage: %s, %d loads, %d of them on a buffer at (%.1f, %.1f) um, halfway along its wire from %s" \
        $name [llength $loads] [llength $moved] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [[$driver getInst] getName]]
      continue
    }
    set groups [load_groups $loads]
    set centres [lmap group $groups {
      list [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}] \
           [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    }]
    set distances [lmap centre $centres {
      expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}
    }]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} continue
      split_buffer $net {*}[lindex $centres $index] [lmap load [lindex $groups $index] {lindex $load 0}]
    }
    puts "$::stage: $name, [llength $loads] loads in [llength $groups] groups of [join [lmap group $groups {llength $group}] /],\
      split by [expr {[llength $groups] - 1}] buffers"
  }
  puts "$::stage: $split_buffers buffers split [dict size $split_nets] nets for slew"
}

# Signal nets whose wires pass within 0.2 um of a new or resized cell on M1 or M2, clock nets left out
# The router holds every other wire fixed, so a held wire beside a new cell's pin can leave a marker that no pass
# clears: on run reset-2's routed database, a new buffer's output and a held M2 wire of a clock gate's enable kept
# one short through 47 passes. These nets are rerouted with the new ones. A second routing in the same session
# fails: rerouting the net named at such a marker stopped with DRT-0218 (guide not connected) on that net, though
# its guides were unchanged but for their order, and with the order kept too; in another run it stopped with
# DRT-0053 (updateGCWorker cannot find frNet). A lone reroute of the same net in a fresh session routed it. So each
# stage routes once, and the markers that a stage leaves go to the next stage's session.
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}
proc nets_near {insts margin} {
  global block
  set boxes [lmap inst $insts {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }]
  set nets {}
  foreach net [$block getNets] {
    if {![signal_net $net] || [set wire [$net getWire]] eq "NULL" || [clock_net $net]} continue
    # Guides first, since they bound the wire
    set near 0
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$g xMin] <= $x2 && [$g xMax] >= $x1 && [$g yMin] <= $y2 && [$g yMax] >= $y1} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {!$near} continue
    set found 0
    foreach item [wire_shapes $wire] {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
        set b [$via getBBox]
        set shape [list [expr {$x + [$b xMin]}] [expr {$y + [$b yMin]}] [expr {$x + [$b xMax]}] [expr {$y + [$b yMax]}]]
      } else {
        lassign $item kind layer sx1 sy1 sx2 sy2
        if {[$layer getName] ni {M1 M2}} continue
        set shape [list $sx1 $sy1 $sx2 $sy2]
      }
      lassign $shape sx1 sy1 sx2 sy2
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
          set found 1
          break
        }
      }
      if {$found} break
    }
    if {$found} {
      lappend nets $net
    }
  }
  return $nets
}
