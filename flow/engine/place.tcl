# Placement

read_db $::env(ENGINE_DIR)/3_1_scan.odb
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]

# Read the slow corner
set kit $::env(KIT_DIR)
foreach flavour {L R SL} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
}
read_liberty $::env(SHARD_LIB)
read_sdc $::env(ENGINE_SDC)

# Cells kept out of the netlist, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Wire estimates
source $kit/setRC.tcl

# The scan enable is static in both modes that sign-off times, so its setup at speed is left out here. It stays timed for slew, capacitance and hold.
set_false_path -setup -from [get_ports scan_en]

# Free row slots of the spine, with the taps already in them
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flow_shard"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $spine_top / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} continue
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put a flop on the free slot nearest to a point, and hold it there through global placement
proc anchor {inst x y} {
  global rows taken
  set width [[$inst getMaster] getWidth]
  set order [lsort -real -index 0 [lmap row_y [dict keys $rows] {list [expr {abs($row_y - $y)}] $row_y}]]
  foreach candidate $order {
    set row_y [lindex $candidate 1]
    lassign [dict get $rows $row_y] left right orient
    set start [expr {$left + round(($x - $left) / 54.0) * 54}]
    for {set step 0} {$step < 400} {incr step} {
      foreach slot [list [expr {$start + $step * 54}] [expr {$start - $step * 54}]] {
        if {$slot < $left || $slot + $width > $right} continue
        set free 1
        foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
          if {$slot < [lindex $span 1] && $slot + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          dict lappend taken $row_y [list $slot [expr {$slot + $width}]]
          $inst setOrient $orient
          $inst setLocation $slot $row_y
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  error "place: no free slot for [$inst getName]"
}

# Pull logic cells that strayed off the spine back onto it
# The placer takes the soft blockages as a density target, so a few cells beside the pins still land in the middle channel. Only buffers, inverters, taps and fill may stay there. A cell goes four rows inside the spine, since the legalizer would take it back into the channel from the outer row.
proc pull_onto_spine {block} {
  global rows
  set spine_rows [lsort -integer [dict keys $rows]]
  set first [lindex $spine_rows 0]
  set last [lindex $spine_rows end]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {[regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $first && [$box yMin] <= $last} continue
    set y [lindex $spine_rows [expr {[$box yMin] < $first ? 4 : "end-4"}]]
    $inst setLocation [$box xMin] $y
    $inst setOrient [lindex [dict get $rows $y] 2]
    incr moved
  }
  puts "place: $moved logic cells pulled onto the spine"
}

# Find flops by their register name
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
  }
}

# Anchor each result port register beside its pin on the east edge
# The path from these registers to the port has only the 410 ps outside budget left, so the crossbar must sit at the east end.
set anchored {}
foreach bterm [$block getBTerms] {
  if {![regexp {^res(\d)_(\w+)(.*)$} [$bterm getName] -> pipe field bit]} continue
  set inst [dict get $flops "u_result$pipe.res_$field$bit"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  anchor $inst [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend anchored $inst
}

# Anchor each request register beside its shard pin
# Cycle 3 ends at the shard's pins, whose input register allows 450 ps outside.
foreach shard [$block getInsts] {
  if {[[$shard getMaster] getName] ne "flow_shard"} continue
  regexp {(\d+)$} [$shard getName] -> index
  foreach iterm [$shard getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match req_* $pin]} continue
    set box [$iterm getBBox]
    anchor [dict get $flops "u_request$index.$pin"] [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend anchored [dict get $flops "u_request$index.$pin"]
  }
}
puts "place: [llength $anchored] port and request registers anchored"

# Place globally, driven by timing and routability
# The scan enable is held out of the placer's timing repair, since rebuffering its 7,000 loads there stops the resizer (RSZ-2008). repair_design buffers it afterwards.
# Timing alone packed the spine logic at 0.60 into its western two thirds, and the detailed router could not clear the
# crowded middle. The routability mode spreads it to about 0.40 and lowers the peak guide count across the middle by
# 13 to 17% on M2 and M4.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
pull_onto_spine $block
estimate_parasitics -placement
report_worst_slack -max

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Repair setup
repair_timing -setup -skip_pin_swap
pull_onto_spine $block
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the named paths and the worst of the rest
set report $::env(ENGINE_DIR)/placed.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -through [get_ports {ing0_ready ing1_ready}] \
  -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay max -from [get_pins u_shard*/rsp_*] -to [get_pins u_result*/D] \
  -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay max -from [get_pins u_shard*/vic_*] \
  -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay max -to [get_ports {res0_* res1_*}] \
  -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max >> $report
report_design_area
puts [read [open $report]]

write_db $::env(ENGINE_DIR)/3_place.odb
