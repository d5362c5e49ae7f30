# Top routing repair, an ECO on the detailed router's database
#
# The router's later passes can stop on a few markers that they do not clear, such as M1 spacing and shorts
# beside the pins of neighbouring cells in the spine (run engine-drt-5). Each round here reroutes the signal nets
# named at the markers that are left, after the standard cells at each marker move by one site (two in the second
# round), with every other cell locked, so that their pins meet new neighbours and get new access points; the
# nets on those cells are rerouted too. Global routing follows each move incrementally. A round reruns the
# router's first passes over the whole die, which is why there are only two. The stage fails if markers remain
# after the last round.

read_db $::env(ENGINE_DIR)/6_1_route.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logs $::env(ENGINE_DIR)/logs
set stage drt_fix
source [file join [file dirname [info script]] reroute.tcl]

# Signal nets named at the markers
proc marker_nets {markers} {
  global block
  set nets {}
  foreach marker $markers {
    foreach name [dict get $marker nets] {
      set net [find_named Net $name]
      if {$net eq "NULL"} {
        error "drt_fix: marker net $name is not in the database"
      }
      if {![$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Movable standard cells named at a marker or overlapping its box, 0.1 um round
proc marker_cells {markers} {
  global block dbu
  set cells {}
  foreach marker $markers {
    foreach name [dict get $marker insts] {
      set inst [find_named Inst $name]
      if {$inst ne "NULL"} {
        lappend cells $inst
      }
    }
    lassign [dict get $marker box] x1 y1 x2 y2
    set margin [expr {round(0.1 * $dbu)}]
    set lx [expr {round($x1 * $dbu) - $margin}]
    set ly [expr {round($y1 * $dbu) - $margin}]
    set ux [expr {round($x2 * $dbu) + $margin}]
    set uy [expr {round($y2 * $dbu) + $margin}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] <= $ux && [$box xMax] >= $lx && [$box yMin] <= $uy && [$box yMax] >= $ly} {
        lappend cells $inst
      }
    }
  }
  set movable {}
  foreach inst [lsort -unique $cells] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
      lappend movable $inst
    }
  }
  return $movable
}

# Signal nets on a cell's pins
proc cell_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Move the given cells by padding them, with every other cell locked
proc move_cells {cells sites} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The placer's own command takes the cells by name, which the database's escapes break, so pad them directly
  foreach inst $cells {
    dpl::set_padding_inst $inst $sites $sites
  }
  set before [dict create]
  foreach inst $cells {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $cells {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $cells {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
      incr moved
    }
  }
  puts "drt_fix: $moved of [llength $cells] cells moved with $sites sites of padding"
}

# Ports whose pins meet a marker at the die edge
# place_pins can put a data pin on each track beside a clock pin, whose non-default rule and long pin then break
# the parallel-run spacing to both (run engine-drt-6: host_clk between dma_in_data[6] and dma_out_data[15] on M7).
# Such a port is the one named at the most edge markers. Its pin moves along the same edge, on the same layer and
# with the same size, to the track nearest its loads that has no other pin within 1 um either side, and its net
# is connected again so that incremental global routing takes it up.
proc move_edge_ports {markers} {
  global block dbu
  set die [$block getDieArea]
  set edge_margin [expr {round(0.6 * $dbu)}]
  set counts [dict create]
  foreach marker $markers {
    lassign [dict get $marker box] x1 y1 x2 y2
    if {round($y2 * $dbu) < [$die yMax] - $edge_margin && round($y1 * $dbu) > [$die yMin] + $edge_margin} {
      continue
    }
    foreach name [dict get $marker nets] {
      set bterm [find_named BTerm $name]
      if {$bterm ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
        dict incr counts $name
      }
    }
  }
  set moved {}
  set handled {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts]] {
    set bterm [find_named BTerm $name]
    set net [$bterm getNet]
    # a neighbour of a port already moved is left in place
    if {[lsearch -exact $handled $name] >= 0} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "drt_fix: port $name has other than one pin box"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$box yMax] != [$die yMax] && [$box yMin] != [$die yMin]} {
      puts "drt_fix: port $name is not on the north or south edge, left in place"
      continue
    }
    # loads' centre along the edge
    set sum 0
    set n 0
    foreach iterm [$net getITerms] {
      set bbox [[$iterm getInst] getBBox]
      incr sum [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      incr n
    }
    if {$n == 0} {
      error "drt_fix: port $name drives nothing"
    }
    set centre [expr {$sum / $n}]
    # other pins on the same edge and layer
    set others {}
    foreach other [$block getBTerms] {
      if {$other eq $bterm} continue
      foreach bpin [$other getBPins] {
        foreach obox [$bpin getBoxes] {
          if {[$obox getTechLayer] eq $layer && [$obox yMax] == [$box yMax]} {
            lappend others [list [$obox xMin] [$obox xMax]]
          }
        }
      }
    }
    set pitch [$layer getPitchX]
    set offset [expr {[$box xMin] % $pitch}]
    set width [expr {[$box xMax] - [$box xMin]}]
    set clear [expr {round(1.0 * $dbu)}]
    set best ""
    for {set step 0} {$step < 20000 && $best eq ""} {incr step} {
      foreach sign {1 -1} {
        set x [expr {(($centre / $pitch) + $sign * $step) * $pitch + $offset}]
        if {$x < [$die xMin] + $clear || $x + $width > [$die xMax] - $clear} continue
        set free 1
        foreach other $others {
          if {[lindex $other 1] > $x - $clear && [lindex $other 0] < $x + $width + $clear} {
            set free 0
            break
          }
        }
        if {$free} {
          set best $x
          break
        }
      }
    }
    if {$best eq ""} {
      error "drt_fix: no clear track on the edge for port $name"
    }
    set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set dx [expr {$best - [$box xMin]}]
    set bpin [lindex $bpins 0]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {[lindex $old 0] + $dx}] [lindex $old 1] [expr {[lindex $old 2] + $dx}] [lindex $old 3]
    $bpin setPlacementStatus $status
    $bterm disconnect
    $bterm connect $net
    puts [format "drt_fix: port %s moved from x %.3f to %.3f um on %s" $name \
      [expr {[lindex $old 0] / double($dbu)}] [expr {$best / double($dbu)}] [$layer getName]]
    lappend moved $net
    # the ports that shared its markers stay where they are
    foreach marker $markers {
      if {[lsearch -exact [dict get $marker nets] $name] >= 0} {
        lappend handled {*}[dict get $marker nets]
      }
    }
  }
  return $moved
}

set report $logs/drt_violations.rpt
set markers [read_markers $report]
puts "drt_fix: [llength $markers] markers from detailed routing"
set round 0
while {[llength $markers] > 0 && $round < 2} {
  incr round
  set nets [marker_nets $markers]
  set cells [marker_cells $markers]
  global_route -start_incremental
  move_cells $cells $round
  set nets [lsort -unique [concat $nets [cell_nets $cells] [move_edge_ports $markers]]]
  global_route -end_incremental
  puts "drt_fix: round $round reroutes [llength $nets] nets"
  set report $logs/drt_fix_violations_$round.rpt
  reroute $nets $report
  set markers [read_markers $report]
  puts "drt_fix: [llength $markers] markers after round $round"
}

check_antennas -report_file $logs/drt_fix_antennas.rpt
if {![design_is_routed]} {
  error "drt_fix: some nets are not routed"
}
if {[llength $markers]} {
  write_db $::env(ENGINE_DIR)/6_route.failed.odb
  error "drt_fix: [llength $markers] markers left after $round rounds"
}
write_db $::env(ENGINE_DIR)/6_route.odb
