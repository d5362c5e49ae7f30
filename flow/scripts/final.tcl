# Shard final database and report

read_db $::env(SHARD_DIR)/10_fill.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
global_connect
write_db $::env(SHARD_DIR)/final.odb
write_def $::env(SHARD_DIR)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(SHARD_DIR)/final.v

# Extract parasitics
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(SHARD_DIR)/final.spef
read_spef -corner slow $::env(SHARD_DIR)/final.spef
read_spef -corner fast $::env(SHARD_DIR)/final.spef

set report $::env(SHARD_DIR)/final.rpt
file delete $report

# Print a report and keep it
proc keep {command} {
    tee -file $::report -append [list uplevel #0 $command]
}

# Check the constraints
tee -variable problems -quiet {check_setup -verbose}
keep {puts "check_setup: [expr {[string trim $problems] eq {} ? {clean} : $problems}]"}

# Report setup at the slow corner and hold at both
keep {puts [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]}
keep {puts [format "hold WNS %.1f ps, TNS %.1f ps (fast corner)" \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]}
keep {puts [format "hold WNS %.1f ps, TNS %.1f ps (slow corner)" \
    [worst_slack -min -corner slow] [total_negative_slack -min -corner slow]]}
keep {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
keep {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
keep {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1}
keep {report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1}
keep {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Measure the clock insertion delay at the slow corner
# Arrivals count from the loads of the clk pin's net, so the driver outside the shard is left out.
set pin_arrival 1e9
foreach pin [get_pins -of_objects [get_nets clk]] {
    if {[get_property $pin direction] eq "input"} {
        set pin_arrival [expr {min($pin_arrival, [get_property $pin arrival_max_rise])}]
    }
}
set arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock_pins] {
    set arrival [expr {[get_property $pin arrival_max_rise] - $pin_arrival}]
    lappend arrivals $arrival
    if {[get_property [$pin instance] ref_name] eq "fakeram7_128x64"} {
        lappend macro_arrivals $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
keep {puts [format "clock pin arrival %.1f ps (driver outside the shard)" $pin_arrival]}
keep {puts [format "insertion delay from the clk pin, %d flop and macro clock pins: min %.1f ps, max %.1f ps, mean %.1f ps, skew %.1f ps" \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]}
keep {puts [format "insertion delay at the %d SRAM clock pins: min %.1f ps, max %.1f ps" \
    [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]}

# Count area, utilization and flavours
# Fillers are left out of the utilization and the flavour counts, and taps are counted as cells.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
    dict incr flavours $flavour
    regexp {^([A-Za-z]+)} [$master getName] -> family
    dict incr counts $family
}
keep {puts [format "core %.2f x %.2f um, %.1f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]}
keep {puts [format "cells %d (%.1f um2, taps included), macros %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]}
keep {puts [format "flavours: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" [dict get $flavours L] [dict get $flavours R] \
    [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]}
keep {puts "families: [lsort -stride 2 -index 1 -integer -decreasing $counts]"}

if {[string trim $problems] ne ""} {
    error "final: check_setup found problems"
}
