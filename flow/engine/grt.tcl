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

# Read the constraints again on routed parasitics
# The constraints count each port's budget from the register nearest the mean clock arrival, chosen as they are
# read. Read before any wire exists, they took a register that the routed clock reaches well away from that mean:
# on run engine-route-4's routed database the hold of the scan_in[1] and scan_in[2] paths read about 12 ps worse
# with the register chosen on its extracted parasitics (about 3 ps worse than sign-off, which chooses at each
# corner), and this stage had read scan_in[1] over 30 ps. Parasitics are estimated again after, since a load that
# the constraints set is timed wrongly until then.
read_sdc $::env(ENGINE_SDC)
free_scan_enable
estimate_parasitics -global_routing
puts "grt: port budgets count from [get_full_name [lindex $core 3]] and [get_full_name [lindex $host 3]]"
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

# Repair slew, capacitance and setup again, on a fresh global route
# The incremental router's estimate had read +4.8 ps of setup at the end of this stage, while a fresh global route of
# the same database read -17.5 ps and the extracted routed database -24.5 ps (run engine-route-3). The repairs after
# the first slew repair also load their nets further: 17 pins were over the slew limit on the router's parasitics at
# the end of this stage, and 15 at sign-off (runs engine-route-3 and engine-route-2). repair_design refuses the
# parasitics of an incremental route (EST-0104), so the whole die is routed again (about a minute), and the margins
# cover what the extracted wires add to the fresh route's estimate. The repair runs before the port-flop buffers and
# hold pads below are made: run after them, it stopped with EST-0104 even on a fresh route. Should it stop here too,
# it repairs on placement estimates with a wider margin, and says so in the log.
global_route -congestion_report_file $::env(ENGINE_DIR)/logs/grt_congestion_fresh_first.rpt -congestion_iterations 100
estimate_parasitics -global_routing
puts [format "grt: fresh route, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
if {[catch {repair_design -slew_margin 15 -cap_margin 10} message]} {
  puts "grt: repair_design on the fresh route stopped ($message); repairing on placement estimates instead"
  estimate_parasitics -placement
  repair_design -slew_margin 25 -cap_margin 10
  estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin 15 -max_iterations 400
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ENGINE_DIR)/logs/grt_congestion_fresh.rpt
check_placement -verbose

# Flops that a data port reaches through logic alone
proc port_flops {} {
  global block
  set flops [dict create]
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {SIGNAL ""} || $name in {clk host_clk} || [string match scan_* $name]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen $input,[$net getName]]} continue
      dict set seen $input,[$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          dict set flops [$inst getName] $inst
        } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
          foreach other [$inst getITerms] {
            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict values $flops]
}

# Clock early port flops later
# The port flops must see the core clock within 5% of the period of their mean. The result flops at the east end
# hang on small clusters of the tree and saw it 46.3 ps before that mean at the slow corner, the ingress flops on
# large ones after it (run engine-route-2). A buffer ahead of the clock pins of each early group moves it about
# 20 ps later, where the group's hold slack allows. This is done before detailed routing, so that the routed
# database needs no new cell for it (an ECO's rerouting reworked the whole die in run engine-route-3).
estimate_parasitics -global_routing
set arrival [dict create]
set clock_name [dict create]
set sta_inst [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set arrival [$inst getName] [get_property $pin arrival_max_rise]
    dict set clock_name [$inst getName] [get_name [lindex [get_property $pin clocks] 0]]
    dict set sta_inst [$inst getName] [$pin instance]
  }
}
set flops [lmap inst [port_flops] {expr {[dict get $clock_name [$inst getName]] eq "clk" ? $inst : [continue]}}]
set mean [expr {[tcl::mathop::+ {*}[lmap inst $flops {dict get $arrival [$inst getName]}]] / [llength $flops]}]
puts [format "grt: %d core port flops, mean clock arrival %.1f ps" [llength $flops] $mean]
set groups [dict create]
foreach inst $flops {
  if {[dict get $arrival [$inst getName]] < $mean - 25.0} {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
global_route -start_incremental
set delayed 0
dict for {net_name members} $groups {
  set hold [tcl::mathfunc::min {*}[lmap inst $members {
    get_property [[dict get $sta_inst [$inst getName]] find_pin D] slack_min}]]
  if {$hold < 15.0} {
    puts [format "grt: %d early port flops on %s left alone, hold slack %.1f ps" [llength $members] $net_name $hold]
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set name "port_clock_delay_$delayed"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  # The net is named apart from the buffer: a Verilog module gives instances and nets one namespace, and Verilator
  # refused the netlist where they shared a name.
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  foreach inst $members {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  puts [format "grt: %d early port flops on %s clocked through %s, hold slack %.1f ps" [llength $members] $net_name \
    $name $hold]
  incr delayed
}


# Pad the closest hold paths with buffers at the register
# Flat timing across the shards read hold 5.5 ps worse than this level does on a scan input (run engine-route-2), and
# the routed database read hold 4.3 ps short (run engine-route-3). Every endpoint under 10 ps at either corner gets a
# buffer ahead of its pin, where its setup slack allows.
# A path from a data input port gets a chain of slower buffers where it has less than 30 ps, one for each 10 ps
# short of that, up to four. Its budget counts from the mean clock arrival at the registers, and the register that
# stands at that mean differs between this session (both corners loaded), sign-off (one corner a session) and flat
# timing (the shards' registers counted too): on the path from scan_in[2] of run engine-eco-3, this stage's
# reading was -1.9 ps, sign-off's -8.5 ps and flat timing's -27.4 ps.
# The path ends are read out first: a query between them invalidated the rest (signal 11 at the fourth).
set candidates {}
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 30.0 -group_path_count 5000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    # A path end's slack is in seconds; the pin's properties are in the constraints' unit, ps.
    lappend candidates [list [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]] \
                          [get_full_name [get_property $path_end startpoint]]]
  }
}
set pads [dict create]
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate hold name start
  if {[dict exists $pads $name]} continue
  # A port's name has no hierarchy separator, a register's clock pin has one.
  set from_port [expr {[string first / $start] < 0 && $start ni {clk host_clk}}]
  if {$from_port} {
    set count [expr {min(4, int(ceil((30.0 - $hold) / 10.0)))}]
  } elseif {$hold < 10.0} {
    set count 1
  } else {
    continue
  }
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup < 40.0 * $count} {
    puts [format "grt: hold %.1f ps at %s left alone, setup slack %.1f ps" $hold $name $setup]
    continue
  }
  if {$from_port} {
    puts [format "grt: hold %.1f ps from %s at %s, %d buffers" $hold $start $name $count]
  }
  dict set pads $name [list [sta::sta_to_db_pin $pin] $count [expr {$from_port ? "BUFx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_L"}]]
}
set padded 0
set pad_cells 0
dict for {name pad} $pads {
  lassign $pad iterm count master_name
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set buffer_master [[ord::get_db] findMaster $master_name]
  lassign [$iterm getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $buffer_master "hold_pad_$pad_cells"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "hold_pad_net_$pad_cells"]
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $iterm disconnect
    $iterm connect $net
    incr pad_cells
  }
  incr padded
}
puts "grt: $padded hold paths padded with $pad_cells buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ENGINE_DIR)/logs/grt_congestion_pads.rpt
check_placement -verbose

# Route the whole die once more, so that the detailed router follows the route that timing is judged on
global_route -congestion_report_file $::env(ENGINE_DIR)/logs/grt_congestion_final.rpt -congestion_iterations 100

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
