# Top timing ECO on the routed database
#
# The global router's estimate and the extracted parasitics differ at the top: run engine-drt-7's database read
# +6.5 ps setup at global routing and -27.9 ps once extracted, with 15 pins over the slew limit. This stage reads
# the routed database with its extracted parasitics, clocks early port flops later, repairs slew and setup, pads the
# closest hold paths, legalizes only the new and resized cells with every other cell locked, and reroutes each net
# whose pins changed, moved or were resized. The stage fails if the router leaves markers.

read_db $::env(ENGINE_DIR)/6_route.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
free_scan_enable

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logs $::env(ENGINE_DIR)/logs
set stage eco
source [file join [file dirname [info script]] reroute.tcl]

# Read the routed database's parasitics for both corners
# They come from a session of their own, since extraction drops the router's patches from the wires in memory.
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_slack {when} {
  puts [format "eco: %s, setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (fast)" $when \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# Every signal net's pins, and every cell's master and place
proc signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}
proc snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

read_parasitics $::env(ENGINE_DIR)/6_route.spef
report_slack "routed"
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
lassign [snapshot] cells_before nets_before
global_route -start_incremental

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
# 20 ps later, where the group's hold slack allows.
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
puts [format "eco: %d core port flops, mean clock arrival %.1f ps" [llength $flops] $mean]
set groups [dict create]
foreach inst $flops {
  if {[dict get $arrival [$inst getName]] < $mean - 25.0} {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set delayed 0
dict for {net_name members} $groups {
  set hold [tcl::mathfunc::min {*}[lmap inst $members {
    get_property [[dict get $sta_inst [$inst getName]] find_pin D] slack_min}]]
  if {$hold < 15.0} {
    puts [format "eco: %d early port flops on %s left alone, hold slack %.1f ps" [llength $members] $net_name $hold]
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
  set net [odb::dbNet_create $block $name]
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
  puts [format "eco: %d early port flops on %s clocked through %s, hold slack %.1f ps" [llength $members] $net_name \
    $name $hold]
  incr delayed
}

# Repair on the extracted parasitics
# The nets that a repair leaves alone keep their extracted parasitics. A repair that builds a buffer tree takes it from
# the global routes, and the routed database no longer holds one to every pin: repair_design and repair_timing's
# buffering both stopped on such nets (RSZ-0074). Slew is repaired on placement estimates for the nets that it
# buffers, with a margin for their routing, and setup by cell sizing and threshold swaps alone, which make no net.
est::set_parasitics_src placement
repair_design -slew_margin 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_timing -setup -setup_margin 10 -sequence "vt_swap,sizeup,swap" -max_iterations 600
report_slack "repaired, on estimates for the changed nets"

# Pad the closest hold paths with a buffer at the register
# Flat timing across the shards read hold 5.5 ps worse than this level does on a scan input (run engine-route-2), so
# every endpoint under 10 ps at either corner gets a buffer ahead of its pin, where its setup slack allows.
set pads [dict create]
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 10.0 -group_path_count 400 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {[dict exists $pads $name]} continue
    set setup [get_property $pin slack_max]
    if {$setup < 40.0} {
      puts [format "eco: hold %.1f ps at %s left alone, setup slack %.1f ps" [get_property $pin slack_min] $name $setup]
      continue
    }
    dict set pads $name [sta::sta_to_db_pin $pin]
  }
}
set padded 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {name iterm} $pads {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master "hold_pad_$padded"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "hold_pad_$padded"]
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $iterm disconnect
  $iterm connect $net
  incr padded
}
puts "eco: $padded hold paths padded"
report_slack "padded, on estimates for the changed nets"

# Cells that are new, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells new or resized"

# Legalize only those, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $logs/eco_congestion.rpt

# Nets to reroute: new nets, nets whose pins changed, and nets on new, resized or moved cells
lassign [snapshot] cells_after nets_after
set reroute {}
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
    lappend reroute $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      lappend reroute $net
    }
  }
}
set reroute [lsort -unique $reroute]
puts "eco: [llength $reroute] nets to reroute"

if {[llength $reroute]} {
  set report $logs/eco_violations.rpt
  reroute $reroute $report
  set markers [read_markers $report]
  puts "eco: [llength $markers] markers after rerouting"
  if {[llength $markers]} {
    write_db $::env(ENGINE_DIR)/6_2_eco.failed.odb
    error "eco: [llength $markers] markers left"
  }
  check_antennas -report_file $logs/eco_antennas.rpt
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }
}

global_connect
write_db $::env(ENGINE_DIR)/6_2_eco.odb

# Extract the written database again and report
if {[llength $reroute]} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $::env(ENGINE_DIR)/6_2_eco.spef
  read_parasitics $::env(ENGINE_DIR)/6_2_eco.spef
  report_slack "rerouted and extracted"
  report_checks -path_delay max -corner slow -group_path_count 20 -format end
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
