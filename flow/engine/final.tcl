# Top final database and report

read_db $::env(ENGINE_DIR)/7_fill.odb
source [file join [file dirname [info script]] libraries.tcl]

# Read the functional constraints as sign-off does, with the scan enable held at 0
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set block [ord::get_db_block]

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
global_connect
write_db $::env(ENGINE_DIR)/final.odb
write_def $::env(ENGINE_DIR)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(ENGINE_DIR)/final.v

# Extract parasitics
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(ENGINE_DIR)/final.spef
read_spef -corner slow $::env(ENGINE_DIR)/final.spef
read_spef -corner fast $::env(ENGINE_DIR)/final.spef

set report $::env(ENGINE_DIR)/final.rpt
file delete $report

# Print a report and keep it
proc keep {command} {
  tee -file $::report -append [list uplevel #0 $command]
}

# Check the constraints
tee -variable problems -quiet {check_setup -verbose}
keep {puts "check_setup: [expr {[string trim $problems] eq {} ? {clean} : $problems}]"}

# Report setup at the slow corner and hold at both
# The shards appear here as their timing views, so paths through them are estimates until flat timing.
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

# Measure the clock arrivals at the slow corner
# The top's flops are given here. Flat timing adds the shards' own trees to the arrivals at their clock pins.
foreach clock {clk host_clk} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  keep {puts [format "%s arrival at %d top flops: min %.1f ps, max %.1f ps, mean %.1f ps, skew %.1f ps" $clock \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]}
}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "flow_shard" ? [$inst getName] : [continue]}}]] {
  keep {puts [format "clk arrival at %s/clk: %.1f ps" $inst [get_property [get_pins $inst/clk] arrival_max_rise]]}
}

# Count area, utilization and flavours of the top's own cells
# Fillers are left out, and taps are counted as cells. The spine and channels are the top's own area.
set die [$block getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set shard_area 0.0
set cell_area 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set shard_area [expr {$shard_area + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
keep {puts [format "die %.2f x %.2f um, shards %.1f um2" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  $shard_area]}
keep {puts [format "top cells %d (%.1f um2, taps included), %.1f%% of the area outside the shards" \
  $cells $cell_area [expr {100.0 * $cell_area / ($die_area - $shard_area)}]]}
keep {puts [format "flavours: LVT %d, RVT %d, SLVT %d (%.1f%% of top cells)" [dict get $flavours L] [dict get $flavours R] \
  [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]}

if {[string trim $problems] ne ""} {
  error "final: check_setup found problems"
}
