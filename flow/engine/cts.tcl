# Top clock trees

read_db $::env(ENGINE_DIR)/3_place.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(ENGINE_SDC)
set block [ord::get_db_block]
free_scan_enable
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# Estimate clock wires on M5
# The kit's clock estimate (51 ohm/um) is for thin layers, and the trunk runs on M5 to M7.
set_wire_rc -clock -layer M5

# Take the shard clock pins off the clock
# The shards get the hand-placed trunk below, and the tree builder would otherwise treat them as sinks of its own tree.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flow_shard"} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x $pin
  $pin disconnect
}
if {[dict size $columns] != 4} {
  error "cts: the shard clock pins stand in [dict size $columns] columns, not four"
}
puts "cts: clock pins of [llength [concat {*}[dict values $columns]]] shards set aside in four columns"

# Split the clock gates into groups of nearby registers
# A gate that drives a whole register bank sees the clock a buffer tree ahead of its registers, which took 120 ps
# from the enable paths. Each gate is cloned so that every copy drives at most 16 registers close to it, and the
# copy sits among them.
proc split_sinks {sinks} {
  if {[llength $sinks] <= 16} {
    return [list $sinks]
  }
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $points $half end] {lindex $point 2}]
  return [concat [split_sinks $first] [split_sinks $second]]
}

set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_sinks $sinks]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }

    # Put the copy at the middle of its registers
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
detailed_placement
puts "cts: [llength $gates] clock gates split into [expr {[llength $gates] + $clones}] copies of at most 16 registers"

# Place one clock buffer and drive a new net from it
proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Find the spine and the clock pin
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set spine_bottom 0
set spine_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "flow_shard"} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMax]] < $die_height / 2} {
    set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# Drive both trees from one buffer under the pin
# Each tree then has a root buffer of its own on that buffer's net, and a delay at one root leaves the other alone.
set top_tree [$port_net getITerms]
set common [add_buffer clk_root $buffer_master $port_net $port_x [expr {$spine_top + 0.9 * ($die_height - $spine_top)}]]
set top_root [add_buffer clk_top_root $buffer_master $common $port_x [expr {$spine_top + 0.85 * ($die_height - $spine_top)}]]
foreach iterm $top_tree {
  $iterm disconnect
  $iterm connect $top_root
}

# Build the top's own H from its root to eight taps on the spine
# The tree builder, given the whole die, ended its trees on nets that carry up to 17 leaf buffers over 100 um and
# more. Each tap here drives the registers and clock gates of one eighth of the die's width, so the tree builder
# only builds trees of the size that it builds in the shard. Every level of the H has equal wires on both sides.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set top_centre [add_buffer clk_top_centre $buffer_master $top_root [expr {$die_width / 2}] $spine_y]
set level [list $top_centre]
foreach {step name} {4 half 8 quarter 16 tap} {
  set next {}
  set slot 0
  foreach input $level {
    foreach side {0 1} {
      set x [expr {$die_width * (2 * $slot + 1) / $step}]
      lappend next [add_buffer clk_top_${name}_$slot $buffer_master $input $x $spine_y]
      incr slot
    }
  }
  set level $next
}
set taps $level

# Hang each top register and clock gate on the nearest tap
set tap_x [lmap net $taps {lindex [[$net getFirstOutput] getAvgXY] 1}]
set moved 0
foreach iterm [$top_root getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clk_top_centre"} continue
  lassign [$iterm getAvgXY] found x y
  set best 0
  foreach candidate $tap_x index [lsearch -all $tap_x *] {
    if {abs($candidate - $x) < abs([lindex $tap_x $best] - $x)} {
      set best $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $best]
  incr moved
}
puts "cts: $moved top clock sinks hung on [llength $taps] taps"

# Build the trees below the taps, the gated nets and the host clock in LVT buffers
# Dummy loads are left out, since the tree builder finds no layout for its dummy inverter in this kit (CTS-0118).
# Clusters of 30 within 60 um keep the clock slew under the 60 ps limit, as in the shard. The tree builder gets
# the list of nets, so that it leaves the H above the taps as it is, and a gated net gets a tree only if listed.
set tree_nets [lmap net $taps {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm host_clk] getNet] getName]
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Build the shard trunk as an H from the pin
# The root sits under the pin, the centre at the middle of the spine, one branch buffer between each pair of
# columns, and a leaf on the spine in each column, which drives the clock pins of the two shards above and below it.
set column_x [lsort -integer [dict keys $columns]]
set root [add_buffer clk_trunk_root $buffer_master $common $port_x [expr {$spine_top + 0.8 * ($die_height - $spine_top)}]]
set centre [add_buffer clk_trunk_centre $buffer_master $root $port_x $spine_y]
foreach side {west east} pair [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
  set branch_x [ord::dbu_to_microns [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]]
  set branch [add_buffer clk_trunk_$side $buffer_master $centre $branch_x $spine_y]
  foreach x $pair {
    set leaf [add_buffer clk_trunk_leaf_[lsearch $column_x $x] $buffer_master $branch [ord::dbu_to_microns $x] $spine_y]
    foreach pin [dict get $columns $x] {
      $pin connect $leaf
    }
  }
}
puts [format "cts: shard trunk from the pin at x %.2f um to leaves at x %s um on the spine at y %.2f um" $port_x \
  [join [lmap x $column_x {format %.2f [ord::dbu_to_microns $x]}] ", "] $spine_y]

# Read the shard's own insertion delay
# The shard's final report gives the late arrival at its flops and SRAMs from its clk pin.
set report [read [open $::env(SHARD_REPORT)]]
if {![regexp {insertion delay from the clk pin, \d+ flop and macro clock pins: min ([\d.]+) ps, max ([\d.]+) ps, mean ([\d.]+) ps} \
    $report -> shard_min shard_max shard_mean]} {
  error "cts: no insertion delay in $::env(SHARD_REPORT)"
}

# Measure the arrivals at the shard pins and at the top's registers, by leaf net
proc clock_arrivals {} {
  global columns leaves
  estimate_parasitics -placement
  set shard_pins {}
  foreach pin [concat {*}[dict values $columns]] {
    lappend shard_pins [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
  }
  set flops {}
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend flops $arrival
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  return [list [tcl::mathfunc::max {*}$shard_pins] [tcl::mathfunc::min {*}$shard_pins] \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $mean]
}

# Put one buffer between a clock net's driver and all its loads
proc delay_loads {net_name master} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  set count 0
  while {[$block findInst clk_delay_$count] ne "NULL"} {
    incr count
  }
  set output [add_buffer clk_delay_$count $master $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return [$block findInst clk_delay_$count]
}

set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
free_scan_enable

# Raise the early leaves of the top's tree
# The tree builder balances gated branches coarsely, so some leaves come 60 to 80 ps ahead of the latest. A
# buffer after the driver of each leaf that is more than 40 ps ahead keeps the spread of the top's registers near
# that figure. Nothing can make a late leaf earlier here, so the latest leaf sets the window.
# With 60 ps and three rounds, the request registers of the far shards stayed about 55 ps ahead of the latest, and
# the routed clock reached them earlier still: the one-cycle paths from the tracker to them missed setup by 43.6 ps
# at global routing, where the request registers had 475 ps of setup slack to their shards and 61 ps of hold.
# Each round adds one buffer, about 20 ps, so six rounds raise the earliest leaves by up to 120 ps.
set trimmed 0
for {set round 0} {$round < 6} {incr round} {
  lassign [clock_arrivals] pin_late pin_early flop_min flop_max flop_mean
  set early {}
  dict for {net arrivals} $leaves {
    if {[tcl::mathfunc::min {*}$arrivals] >= $flop_max - 40} continue

    # Leave nets that also clock gates or buffers, since a later gate would move the registers behind it too
    set flops_only 1
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set flops_only 0
      }
    }
    if {$flops_only} {
      lappend early $net
    }
  }
  puts [format "cts: top flops %.1f to %.1f ps, %d leaves more than 40 ps ahead of the latest" \
    $flop_min $flop_max [llength $early]]
  if {![llength $early]} break
  foreach net $early {
    delay_loads $net $buffer_master
    incr trimmed
  }
}

# Balance the top's tree against the shards
# The top's registers should see the clock when the shards' flops do, at the shard pin plus the shard's mean
# insertion delay. A buffer goes in at the root of whichever side is early, until the gap is under 10 ps or
# changes sign.
set step_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set added 0
set last_sign 0
for {set round 0} {$round < 20} {incr round} {
  lassign [clock_arrivals] pin_late pin_early flop_min flop_max flop_mean
  set gap [expr {$pin_late + $shard_mean - $flop_mean}]
  puts [format "cts: shard pins %.1f to %.1f ps, shard flops at %.1f ps on average; top flops %.1f to %.1f ps, mean %.1f ps" \
    $pin_early $pin_late [expr {$pin_late + $shard_mean}] $flop_min $flop_max $flop_mean]
  set sign [expr {$gap > 0 ? 1 : -1}]
  if {abs($gap) < 10 || $sign == -$last_sign} break
  set last_sign $sign
  if {$gap > 0} {
    delay_loads [$top_root getName] $step_master
  } else {
    delay_loads [$root getName] $step_master
  }
  incr added
}
set core_late [expr {max($flop_max, $pin_late + $shard_max)}]
set core_early [expr {min($flop_min, $pin_early + $shard_min)}]
puts [format "cts: %d trim and %d balancing buffers; estimated core insertion %.1f ps, skew %.1f ps" \
  $trimmed $added $core_late [expr {$core_late - $core_early}]]

# Find the latest register behind a clock gate
proc gated_late {gate} {
  set late 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        set late [expr {max($late, [get_property [get_pins [$inst getName]/CLK] arrival_max_rise])}]
      }
    }
  }
  return $late
}

global_connect

# Time the built tree
# The port budgets count from the mean arrival, so the constraints are read again now that the tree exists.
read_sdc $::env(ENGINE_SDC)
free_scan_enable
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 5

# Clock the gates with late enables later
# A gate sees the clock ahead of its registers, and the enables of the far request registers come from the arbiter
# at the west end in the same cycle. A buffer ahead of such a gate's clock pin moves the gate and its registers
# later, as long as the registers stay inside the latest arrival. The request registers drive the shard pins with
# time to spare, so their own paths keep their slack.
estimate_parasitics -placement
set skewed 0
foreach gate [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}] {
  set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  if {$slack > 0} continue
  set room [expr {$core_late - [gated_late $gate]}]
  set steps [expr {min(int(ceil((5 - $slack) / 20.0)), int($room / 20.0))}]
  for {set step 0} {$step < $steps} {incr step} {
    set pin [$gate findITerm CLK]
    lassign [$pin getAvgXY] found x y
    set buffer [odb::dbInst_create $block $buffer_master "[$gate getName]_clock_$step"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$gate getName]_clock_$step"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    incr skewed
  }
}
puts "cts: $skewed buffers ahead of clock gates with late enables"
detailed_placement
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (both corners)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

write_db $::env(ENGINE_DIR)/4_cts.odb
