# Top global routing

read_db $::env(ENGINE_DIR)/4_cts.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
free_scan_enable

# Give the hand-placed clock nets double spacing
# Without a rule of their own these nets fare like signal nets in the router. Through the crowded middle of the
# spine it sent the west branches of the H and of the trunk in steps over M2 and M3, and the west taps saw the
# clock up to 67 ps after the east ones. With the tree builder's spacing the H runs nearly straight on M4 and M5.
# The width stays at the default, since M4 and M6 allow only listed widths.
set block [ord::get_db_block]
create_ndr -name clock_hand_placed -spacing *2 -width *1
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name eq "clk_root" || [string match clk_top_* $name] || [string match clk_trunk_* $name]} {
    assign_ndr -ndr clock_hand_placed -net [[[$inst findITerm Y] getNet] getName]
  }
}

# Route and check for overflow
pin_access
global_route -congestion_report_file $::env(ENGINE_DIR)/logs/grt_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
puts [format "grt: before repair, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Repair slew and capacitance on routed parasitics
# repair_design refuses the parasitics once the router has run incrementally (EST-0104), so it runs here only.
repair_design

# Balance the top's tree against the shards on routed clock wires
# The clock stage balances on clock wires estimated on M5, and the routed trunk reached the shard pins about 57 ps
# later than that estimate. A buffer after the top's root moves the top's registers later, until they see the clock
# within 10 ps of the shards' mean arrival.
set report [read [open $::env(SHARD_REPORT)]]
if {![regexp {insertion delay from the clk pin, \d+ flop and macro clock pins: min [\d.]+ ps, max [\d.]+ ps, mean ([\d.]+) ps} \
    $report -> shard_mean]} {
  error "grt: no insertion delay in $::env(SHARD_REPORT)"
}
set step_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set added 0
for {set round 0} {$round < 8} {incr round} {
  set pins [lmap pin [get_pins u_shard*/clk] {get_property $pin arrival_max_rise}]
  set flops {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    lappend flops [get_property $pin arrival_max_rise]
  }
  set shard_flops [expr {[tcl::mathfunc::max {*}$pins] + $shard_mean}]
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts [format "grt: shard flops at %.1f ps on average, top flops at %.1f ps on average" $shard_flops $flop_mean]

  # Stop within half a step
  # One BUFx6f moves the top's flops about 31 ps, and the reroute after it moves the trunk by up to 12 ps.
  if {$shard_flops - $flop_mean < 15} break

  # Put one buffer between the top root's driver and its loads
  set root_net [$block findNet clknet_clk_top_root]
  set driver [$root_net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  global_route -start_incremental
  set buffer [odb::dbInst_create $block $step_master clk_route_delay_$added]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_clk_route_delay_$added]
  $output setSigType CLOCK
  assign_ndr -ndr clock_hand_placed -net [$output getName]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $output
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  incr added
}
puts "grt: $added buffers after the top's clock root"

# Repair setup on global-route parasitics
# Hold repair adds no delay to a path that misses setup, so setup comes first. Each move reroutes its nets, about
# 1.7 s an iteration here, so the repair is bounded to about half an hour.
repair_timing -setup -setup_margin 5 -max_iterations 1000

# Repair hold on placement parasitics, and reroute what moved
# On global-route parasitics every hold buffer reroutes the grid at once, which at this size takes minutes a buffer.
# With the clock rule, hold on the router's parasitics reads about 10 ps worse than on placement ones, so the
# margin is 15 ps. A margin of 25 ps took 6,567 buffers, most of them on scan inputs, into the crowded spine.
# The router must be in its incremental mode before the repair makes any net: legalizing a cell on a net that the
# router has not seen crashes it (signal 11 in GlobalRouter::addDirtyNet).
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ENGINE_DIR)/logs/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts [format "grt: after hold repair, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
write_db $::env(ENGINE_DIR)/5_grt_hold.odb

# Repair what the hold buffers cost setup
# What the bounded repairs leave goes to the ECO on the routed database, whose extracted parasitics read better
# than the router's estimate. The repair's new and resized cells are then legalized and their nets rerouted: left
# as they were, nine of them overlapped their neighbours (run engine-drt-6), the detailed router met M1 shorts and
# spacing at them, and the filler stage's placement check failed.
repair_timing -setup -setup_margin 5 -max_iterations 300
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ENGINE_DIR)/logs/grt_congestion_setup.rpt
check_placement -verbose

# Judge timing here, before detailed routing
estimate_parasitics -global_routing
puts [format "grt: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (both corners)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

global_connect
write_db $::env(ENGINE_DIR)/5_grt.odb
