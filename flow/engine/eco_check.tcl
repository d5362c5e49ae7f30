# Check of the ECO's rerouted wires, with every net regular
#
# While the ECO stage reroutes, every other net is held as special wiring, and the router's checker does not hold
# new wires to every rule against special wiring (route_holding_others in reroute.tcl says which). This stage reads
# the ECO stage's database in a session of its own, where every net is regular again, and runs the router's checker
# over the wires of the nets that the ECO stage rerouted. The checker also reports false markers along the edges
# of its tiles, which follow the gcell grid; so the stage runs once on each of two gcell grids (CHECK_GRID a or b),
# and the second pass (eco_fix) takes only the markers that both runs report. On run reset-3's database, runs on
# these two grids over the queue's and the tracker's regions reported 84 and 102 markers, and the 34 that both
# reported were the corner-spacing violations that sign-off's routing check found there.

read_db $::env(ENGINE_DIR)/6_2_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logs $::env(ENGINE_DIR)/logs
set stage eco_check
source [file join [file dirname [info script]] reroute.tcl]

set grid_name $::env(CHECK_GRID)
set steps {a 1.871 b 2.429}
if {![dict exists $steps $grid_name]} {
  error "eco_check: CHECK_GRID must be a or b, not $grid_name"
}
set step [expr {round([dict get $steps $grid_name] * $dbu)}]

# The nets that the ECO stage rerouted
set path $logs/eco_rerouted.txt
if {![file exists $path]} {
  error "eco_check: no list of rerouted nets $path"
}
set f [open $path]
set names [split [string trim [read $f]] "\n"]
close $f

# One box around each rerouted net's wire, 1 um wider on each side, and overlapping boxes merged
set margin [expr {round(1.0 * $dbu)}]
set boxes {}
foreach name $names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_check: rerouted net $name is not in the database"
  }
  if {[set wire [$net getWire]] eq "NULL"} {
    error "eco_check: rerouted net $name has no wire"
  }
  set x1 ""
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "box"} {
      lassign $shape kind layer a b c d
    } else {
      lassign $shape kind via x y
      set box [$via getBBox]
      set a [expr {$x + [$box xMin]}]
      set b [expr {$y + [$box yMin]}]
      set c [expr {$x + [$box xMax]}]
      set d [expr {$y + [$box yMax]}]
    }
    if {$x1 eq ""} {
      lassign [list $a $b $c $d] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, $a)}]
      set y1 [expr {min($y1, $b)}]
      set x2 [expr {max($x2, $c)}]
      set y2 [expr {max($y2, $d)}]
    }
  }
  lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    set placed 0
    for {set index 0} {$index < [llength $result]} {incr index} {
      lassign [lindex $result $index] a b c d
      lassign $box x1 y1 x2 y2
      if {$x1 <= $c && $x2 >= $a && $y1 <= $d && $y2 >= $b} {
        lset result $index [list [expr {min($a, $x1)}] [expr {min($b, $y1)}] \
          [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
        set placed 1
        set merged 1
        break
      }
    }
    if {!$placed} {
      lappend result $box
    }
  }
  set boxes $result
}
puts "eco_check: [llength $names] rerouted nets in [llength $boxes] boxes"

# The gcell grid of this run
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

# Check each box, and gather the markers into one report
set report $logs/eco_check_$grid_name.rpt
set out [open $report.new w]
set index 0
foreach box $boxes {
  set part $logs/eco_check_${grid_name}_$index.rpt
  file delete $part
  drt::check_drc -box $box -output_file $part -marker_name eco_check_$index
  if {![file exists $part]} {
    error "eco_check: the checker wrote no report for box $index"
  }
  set markers [read_markers $part]
  set f [open $part]
  puts -nonewline $out [read $f]
  close $f
  file delete $part
  puts [format "eco_check: box %d (%.1f %.1f %.1f %.1f um), %d markers" $index \
    {*}[lmap v $box {expr {$v / double($dbu)}}] [llength $markers]]
  incr index
}
close $out
file rename -force $report.new $report
puts "eco_check: grid $grid_name, step [dict get $steps $grid_name] um, [llength [read_markers $report]] markers"
