# Second pass of the top's timing ECO, in a session of its own
#
# The ECO stage routes once, since a second routing in one session fails (split.tcl). This stage reads its database
# and its extracted parasitics, splits the nets whose slew is still over the limit after the reroute, and reroutes
# them, the nets beside their new buffers, the nets named at the markers that the ECO stage left, and those named
# at the markers that the check stage (eco_check.tcl) found with every net regular, holding every other wire as it
# is. It fails if the router leaves markers, or a net its wire.

read_db $::env(ENGINE_DIR)/6_2_eco.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set logs $::env(ENGINE_DIR)/logs
set stage eco_fix
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] split.tcl]

proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
proc report_slack {when} {
  puts [format "eco_fix: %s, setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (fast)" $when \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# The constraints are read twice around the parasitics, as in the ECO stage, so that the port budgets count from
# the register chosen on the extracted parasitics.
read_sdc $::env(ENGINE_SDC)
free_scan_enable
read_parasitics $::env(ENGINE_DIR)/6_2_eco.spef
read_sdc $::env(ENGINE_SDC)
free_scan_enable
read_parasitics $::env(ENGINE_DIR)/6_2_eco.spef
report_slack "after the ECO stage, extracted"

# The nets named at the ECO stage's markers
set marker_nets {}
foreach marker [read_markers $logs/eco_violations.rpt] {
  foreach name [dict get $marker nets] {
    set net [find_named Net $name]
    if {$net eq "NULL"} {
      error "eco_fix: marker net $name is not in the database"
    }
    if {[signal_net $net]} {
      lappend marker_nets $net
    }
  }
}
set marker_nets [lsort -unique $marker_nets]
puts "eco_fix: [llength $marker_nets] nets named at the ECO stage's markers"

# The nets named at the markers that the check stage found on both of its gcell grids
# A marker is the same on both when its type, layer and box agree.
set check_markers {}
foreach grid_name {a b} {
  set keys [dict create]
  foreach marker [read_markers $logs/eco_check_$grid_name.rpt] {
    dict set keys [list [dict get $marker type] [dict get $marker layer] [dict get $marker box]] $marker
  }
  lappend check_markers $keys
}
lassign $check_markers grid_a grid_b
set check_nets {}
dict for {key marker} $grid_a {
  if {![dict exists $grid_b $key]} continue
  puts "eco_fix: checked with every net regular: [dict get $marker type] on [dict get $marker layer] at\
    [dict get $marker box] um, nets [dict get $marker nets]"
  foreach name [dict get $marker nets] {
    set net [find_named Net $name]
    if {$net eq "NULL"} {
      error "eco_fix: checked marker net $name is not in the database"
    }
    if {[signal_net $net]} {
      lappend check_nets $net
    }
  }
}
set check_nets [lsort -unique $check_nets]
puts "eco_fix: [dict size $grid_a] and [dict size $grid_b] markers on the check stage's two grids,\
  [llength $check_nets] nets named at those on both"
lappend marker_nets {*}$check_nets
set marker_nets [lsort -unique $marker_nets]

# Nets with a wire before any edit
set wired [dict create]
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# Split the nets still over the slew limit
# The global router's incremental mode is started only ahead of the first edit: started and ended at once first,
# as in the ECO stage, so that its callbacks do not crash it.
global_route -start_incremental
global_route -end_incremental
set incremental 0
proc start_incremental {} {
  global incremental
  if {!$incremental} {
    global_route -start_incremental
    set incremental 1
  }
}
set violators [slew_violators]
puts "eco_fix: [llength $violators] pins over the slew limit"
set split_master [$db findMaster BUFx6f_ASAP7_75t_L]
set split_prefix eco_fix_slew
set split_buffers 0
set split_places [dict create]
split_slew_nets $violators
set new_cells [lmap name [dict keys $split_places] {$block findInst $name}]

# Legalize the new buffers with every other cell locked
if {[llength $new_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name place} $split_places {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    puts [format "eco_fix: %s placed %.1f um from its aim" $name \
      [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]]
  }
}
check_placement -verbose
if {$incremental} {
  global_route -end_incremental -congestion_report_file $logs/eco_fix_congestion.rpt
}

# Nets to reroute: those on the new buffers, those beside them, those named at markers, and those that lost their
# wire to the incremental global routing
set reroute $marker_nets
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      lappend reroute $net
    }
  }
}
if {[llength $new_cells]} {
  lappend reroute {*}[nets_near $new_cells [expr {round(0.2 * $dbu)}]]
}
foreach net [$block getNets] {
  if {[signal_net $net] && [dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} {
    lappend reroute $net
  }
}
set reroute [lsort -unique $reroute]
puts "eco_fix: [llength $reroute] nets to reroute"

if {[llength $reroute]} {
  set report $logs/eco_fix_violations.rpt
  route_holding_others $reroute $report
  set markers [read_markers $report]
  puts "eco_fix: [llength $markers] markers after rerouting"
  if {[llength $markers]} {
    write_db $::env(ENGINE_DIR)/6_3_eco_fix.failed.odb
    error "eco_fix: [llength $markers] markers left"
  }
  check_antennas -report_file $logs/eco_fix_antennas.rpt
}
if {![design_is_routed]} {
  error "eco_fix: some nets are not routed"
}

global_connect
write_db $::env(ENGINE_DIR)/6_3_eco_fix.odb

# Extract the written database again and report
if {[llength $reroute]} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $::env(ENGINE_DIR)/6_3_eco_fix.spef
  read_parasitics $::env(ENGINE_DIR)/6_3_eco_fix.spef
  report_slack "rerouted and extracted"
} else {
  report_slack "nothing to reroute, on the ECO stage's parasitics"
}
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco_fix: [llength [slew_violators]] pins over the slew limit at the end"
