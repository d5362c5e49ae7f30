# Shard placement report

read_db $::env(SHARD_DIR)/placed.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set report $::env(SHARD_DIR)/placed.rpt
file delete $report

# Print a report and keep it
proc keep {command} {
    tee -file $::report -append [list uplevel #0 $command]
}

# Check the constraints
tee -variable problems -quiet {check_setup -verbose}
keep {puts "check_setup: [expr {[string trim $problems] eq {} ? {clean} : $problems}]"}
if {[string trim $problems] ne ""} {
    error "report: check_setup found problems"
}

# Setup at the slow corner, hold at the fast one
keep {puts [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]}
keep {puts [format "hold WNS %.1f ps, TNS %.1f ps (fast corner, ideal clocks)" \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]}
keep {report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end}
keep {report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1}

# Worst paths inside the shard and through the SRAMs
set registers [all_registers -clock_pins]
keep {report_checks -path_delay max -corner slow -from $registers -to [all_registers -data_pins] -group_path_count 5 -format end}
keep {report_checks -path_delay max -corner slow -from $registers -to [all_registers -data_pins] -digits 1}
keep {report_checks -path_delay max -corner slow -through [get_pins -hierarchical */rd_out*] -digits 1}
keep {report_checks -path_delay max -corner slow -to [get_pins -hierarchical */addr_in*] -digits 1}

# Area, utilization and flavours
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
    if {[string match SDFH* [$master getName]]} {
        incr flops
    }
}
keep {puts [format "core %.2f x %.2f um, %.1f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]}
keep {puts [format "cells %d (%.1f um2, taps included), macros %.1f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]}
keep {puts [format "flavours: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" [dict get $flavours L] [dict get $flavours R] \
    [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]}

# Trace each chain from scan_in through buffers and flops to scan_out
# Returns the scan inputs and scan outputs that a net reaches through buffers and inverters alone.
proc reached {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend found {*}[reached $output] }
        }
    }
    return $found
}

set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
    set next [reached [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
        incr length
        set next [reached [[[lindex $next 0] findITerm QN] getNet]]
    }
    if {$next ne [list "scan_out\[$chain\]"]} {
        error "report: chain $chain ends after $length flops at '$next'"
    }
    keep {puts "chain $chain: $length flops"}
    incr chained $length
}
keep {puts "flops $flops, chained $chained"}
if {$chained != $flops} {
    error "report: $flops scan flops but $chained on the chains"
}

# List cells and pins for the picture
set listing [open $::env(SHARD_DIR)/placed.shapes w]
set die [$block getDieArea]
puts $listing [format "die die %.3f %.3f %.3f %.3f" 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $listing [format "cell %s %.3f %.3f %.3f %.3f" [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $listing [format "pin %s %.3f %.3f %.3f %.3f" [$bterm getName] \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
close $listing
