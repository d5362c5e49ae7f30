# Top timing ECO on the routed database
#
# The global router's estimate and the extracted parasitics differ at the top: run engine-drt-7's database read
# +6.5 ps setup at global routing and -27.9 ps once extracted. This stage reads the routed database with its
# extracted parasitics and repairs it by threshold swaps, which keep each cell's footprint, pins and wires: setup
# on the data paths, hold on short paths, and setup again by clocking a register later or earlier through its clock
# driver's twin. Only if setup still misses does it size cells, and only if hold misses does it pad a path with a
# buffer, and it splits the nets whose slew misses by buffers (split.tcl). Those cells are then legalized with every
# other cell locked, and only the nets on them and beside them are rerouted while every other wire is held as it is
# (route_holding_others in reroute.tcl). The stage fails if a net has lost its wire. Markers that the router leaves
# go to the second pass (eco_fix.tcl), which routes in a session of its own and fails if any remain.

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
source [file join [file dirname [info script]] split.tcl]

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

# Every cell's master and place, every signal net's pins, and the nets with a wire
proc snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  set wired [dict create]
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
  return [list $cells $nets $wired]
}

read_parasitics $::env(ENGINE_DIR)/6_route.spef

# Read the constraints again on the extracted parasitics
# Each port's budget counts from the register nearest the mean clock arrival, chosen as the constraints are read;
# chosen without parasitics, that register read the hold of the path from scan_in[2] 10 ps better than a register
# chosen on them (run engine-route-4's routed database: -1.9 ps against -12.3 ps, and sign-off -8.5 ps). The
# parasitics are read once more, since a load that the constraints set is timed wrongly until then.
read_sdc $::env(ENGINE_SDC)
free_scan_enable
read_parasitics $::env(ENGINE_DIR)/6_route.spef
puts "eco: port budgets count from [get_full_name [lindex $core 3]] and [get_full_name [lindex $host 3]]"
report_slack "routed"
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
lassign [snapshot] cells_before nets_before wired_before

# The global router follows the stage's edits only where they need new wires
# A swap's callback crashed the router while it had not been started (signal 11 in GlobalRouter::addDirtyNet). In its
# incremental mode, though, the router removes the detailed wires of every net that an edit touches, a threshold
# swap's nets too: after 194 swaps in that mode, sign-off's lvs found 552 nets open. Started and ended at once, the
# router takes swaps without a crash and leaves every wire (20 swaps on run engine-route-3's database). Its
# incremental mode starts again only ahead of sizing or padding, whose cells need new wires.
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

# Repair setup on the extracted parasitics by threshold swaps
# Pin swaps and the last-gasp sizing are left out: on this database they swapped the pins of 9 cells and sized 5 up,
# which moved wires (run engine-route-3).
# No estimate source is set, so that every net keeps its extracted parasitics through the swaps (EST-0027 says so).
# With placement as the source, the nets on each swapped cell were estimated again, too short: the repair read
# +10.0 ps where the final extraction read -13.5 ps (run engine-route-3's database).
# The resizer removes the wires of the nets on each cell that it swaps, though a swap changes no wire: after its
# threshold swaps on that database, 537 more nets had none. The wires are detached from their nets during the
# repair and attached again after it.
set detached {}
foreach net [$block getNets] {
  if {[signal_net $net] && [set wire [$net getWire]] ne "NULL"} {
    $wire detach
    lappend detached $wire $net
  }
}
# The margin covers flat timing, which reads paths from a shard's outputs into the top about 10 ps worse than the
# shard's timing view: on run engine-route-5 the path from u_shard0/u_output.vic_fp[12] read -0.04 ps flat at SS
# and +10.1 ps here.
repair_timing -setup -setup_margin 20 -sequence "vt_swap" -skip_pin_swap -skip_last_gasp -max_iterations 600
foreach {wire net} $detached {
  if {[$net getWire] ne "NULL"} {
    error "eco: net [$net getName] got a new wire during the threshold swaps"
  }
  $wire attach $net
}
puts "eco: [expr {[llength $detached] / 2}] wires kept through the threshold swaps"

report_slack "after threshold swaps, on the extracted parasitics"

# Repair hold by threshold swaps
# The hold misses on the routed database are short paths between registers, often a register's output straight to
# the next one's scan input (run engine-route-3). On each path that misses, the first cell from the endpoint back to
# the launching register whose outputs have 40 ps of setup slack moves to its slower twin (SLVT to LVT to RVT),
# which keeps its footprint and wires.
# A path from a data input port counts as missing under 20 ps. Flat timing counts the shards' registers into the
# port's mean clock arrival and reads such paths up to 19 ps worse than sign-off: on run engine-route-5 the path from
# scan_in[1] read -8.5 ps flat at SS and +10.9 ps at sign-off, and its input buffer as RVT gained 11.9 ps.
set port_margin 20.0
proc slower_twin {name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour] && $flavour ne "R"} {
    return $base[dict get {SL L L R} $flavour]
  }
  return ""
}
set db [ord::get_db]
set hold_swaps 0
for {set round 0} {$round < 6} {incr round} {
  set swaps 0
  foreach corner {fast slow} {
    # A swap invalidates the timer's paths, so each endpoint's path is found again just before it is used.
    set endpoints [lmap path_end [find_timing_paths -path_delay min -corner $corner -slack_max $port_margin \
                                    -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      get_full_name [$path_end pin]}]
    foreach name $endpoints {
      set path_end [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $name]] 0]
      if {$path_end eq ""} continue
      # A port's name has no hierarchy separator, a register's clock pin has one. A path's slack is in seconds.
      set start [get_full_name [get_property $path_end startpoint]]
      set target [expr {[string first / $start] < 0 && $start ni {clk host_clk} ? $port_margin : 0.0}]
      if {[$path_end slack] * 1e12 >= $target} continue
      set endpoint [[$path_end pin] instance]
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port]} break
        set inst [$pin instance]
        if {$inst eq $endpoint} continue
        set dbinst [sta::sta_to_db_inst $inst]
        set twin [slower_twin [[$dbinst getMaster] getName]]
        set launch [expr {[get_property $pin direction] eq "input" && [get_name [$pin port]] eq "CLK"}]
        if {$twin ne "" && [$db findMaster $twin] ne "NULL"} {
          set setup [tcl::mathfunc::min {*}[lmap output [get_pins -of_objects $inst -filter "direction == output"] {
            get_property $output slack_max}]]
          if {$setup >= 40.0} {
            $dbinst swapMaster [$db findMaster $twin]
            incr swaps
            break
          }
        }
        if {$launch} break
      }
    }
  }
  incr hold_swaps $swaps
  if {!$swaps} break
}
puts "eco: $hold_swaps threshold swaps for hold"
report_slack "after threshold swaps for hold"

set db [ord::get_db]

# Skew the clock by threshold swaps where the data paths have none left
# On a register whose input has less than 5 ps of setup slack, the cell that drives its clock pin moves to its
# slower twin, which clocks it later; on the register that launches the path, to its faster twin. A swap stays only
# if it raises that endpoint's slack, keeps the worst setup slack at least where it was or at 5 ps, and leaves hold
# at both corners no worse than it was or above 1 ps. Footprint and wires stay as they are. On run engine-route-3's
# database, two leaf buffers clocked later took setup from -4.2 to +0.2 ps.
proc twin {name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavour]} {
    return ""
  }
  set next [dict get [expr {$direction eq "slower" ? {SL L L R R {}} : {R L L SL SL {}}}] $flavour]
  return [expr {$next eq "" ? "" : "$base$next"}]
}
proc clock_driver {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}
proc hold_worst {} {
  expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}
}
# The core clock window
# Flat timing bounds the core skew at 100 ps over every flop and macro clock pin, the shards' included. The shards'
# registers lie well inside the top's own window (365.8 to 413.7 ps against 354.5 to 455.3 ps at SS on run
# engine-eco-3), so the top's registers set it, and they alone read 100.7 ps there, over the limit. No swap below
# may widen the window past 96 ps, and one step narrows it to that.
set window_limit 96.0
proc core_window {} {
  set low {}
  set high {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [$pin instance] ref_name]]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend low [list $arrival [$pin instance]]
  }
  set sorted [lsort -real -index 0 $low]
  return [list [lindex $sorted 0 0] [lindex $sorted end 0] $sorted]
}
proc window_width {} {
  lassign [core_window] low high
  expr {$high - $low}
}
set width [window_width]
puts [format "eco: core clock window %.1f ps at the top's registers" $width]

set skew_margin 5.0
set skew_swaps 0
for {set round 0} {$round < 10 && [worst_slack -max -corner slow] < $skew_margin} {incr round} {
  set accepted 0
  set endpoints [lmap path_end [find_timing_paths -path_delay max -corner slow -slack_max $skew_margin \
                                  -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    get_full_name [$path_end pin]}]
  foreach name $endpoints {
    # A path's own slack is in seconds; the pin's property is in the constraints' unit, ps.
    set slack [get_property [get_pins $name] slack_max]
    if {$slack >= $skew_margin} continue
    set path_end [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $name]] 0]
    set capture [sta::sta_to_db_inst [[$path_end pin] instance]]
    set launch NULL
    foreach pin [[$path_end path] pins] {
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input" && [get_name [$pin port]] eq "CLK"} {
        set launch [sta::sta_to_db_inst [$pin instance]]
        break
      }
    }
    set candidates [list [clock_driver $capture] slower]
    if {$launch ne "NULL"} {
      lappend candidates [clock_driver $launch] faster
    }
    foreach {driver direction} $candidates {
      if {$driver eq "NULL"} continue
      set old [$driver getMaster]
      set new [twin [$old getName] $direction]
      if {$new eq "" || [$db findMaster $new] eq "NULL"} continue
      set wns [worst_slack -max -corner slow]
      set hold [hold_worst]
      $driver swapMaster [$db findMaster $new]
      set hold_after [hold_worst]
      if {[get_property [get_pins $name] slack_max] > $slack + 0.1 && [worst_slack -max -corner slow] >= min($wns, $skew_margin) - 0.01 &&
          $hold_after >= min($hold, 1.0) && [window_width] <= max($width, $window_limit)} {
        puts [format "eco: clock of %s through %s as %s, setup WNS %.1f ps, TNS %.1f ps, hold %.1f ps" \
          [$capture getName] [$driver getName] $new [worst_slack -max -corner slow] \
          [total_negative_slack -max -corner slow] $hold_after]
        incr skew_swaps
        incr accepted
        break
      }
      $driver swapMaster $old
    }
  }
  if {!$accepted} break
}
puts "eco: $skew_swaps threshold swaps on the clock"
report_slack "after clock swaps"

# Repair slew by threshold swaps on the drivers
# The routed database of run engine-route-3 had 65 pins over the 320 ps slew limit at SS at sign-off. The driver of
# each such pin moves to its faster twin, which drives a sharper edge, if setup does not get worse and hold stays
# as it was or above 1 ps.
set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set swaps 0
  foreach name [slew_violators] {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} continue
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set old [$driver getMaster]
      set new [twin [$old getName] faster]
      if {$new eq "" || [$db findMaster $new] eq "NULL"} continue
      set wns [worst_slack -max -corner slow]
      set hold [hold_worst]
      $driver swapMaster [$db findMaster $new]
      if {[worst_slack -max -corner slow] >= $wns - 0.01 && [hold_worst] >= min($hold, 1.0)} {
        incr swaps
      } else {
        $driver swapMaster $old
      }
    }
  }
  incr slew_swaps $swaps
  if {!$swaps} break
}
puts "eco: $slew_swaps threshold swaps for slew, [llength [slew_violators]] pins left over the limit"
report_slack "after threshold swaps for slew"

# Split the nets whose slew still misses (split.tcl)
# Only pins over the limit are taken here. Rerouting moves the slew of long wires nearby, so the second pass reads
# the rerouted and extracted database again and splits what is still over.
set split_master [$db findMaster BUFx6f_ASAP7_75t_L]
set split_prefix eco_slew
set split_buffers 0
set split_places [dict create]
split_slew_nets [slew_violators]

# Repair the hold paths left by clock swaps
# Where no cell of a short path has the setup slack to slow down, the cell that drives the capturing register's
# clock pin moves to its faster twin, or the launching register's to its slower twin. A swap stays only if it raises
# that endpoint's hold slack, keeps the worst hold slack at least where it was, and keeps the worst setup slack at
# least where it was or at 0 ps.
set hold_clock_swaps 0
for {set round 0} {$round < 6 && [hold_worst] < 0.0} {incr round} {
  set accepted 0
  set endpoints {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 -group_path_count 100 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend endpoints [list [get_full_name [$path_end pin]] $corner]
    }
  }
  foreach item [lsort -unique $endpoints] {
    lassign $item name corner
    set slack [get_property [get_pins $name] slack_min]
    if {$slack >= 0.0} continue
    set path_end [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $name]] 0]
    set capture [sta::sta_to_db_inst [[$path_end pin] instance]]
    set launch NULL
    foreach pin [[$path_end path] pins] {
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input" && [get_name [$pin port]] eq "CLK"} {
        set launch [sta::sta_to_db_inst [$pin instance]]
        break
      }
    }
    set candidates [list [clock_driver $capture] faster]
    if {$launch ne "NULL"} {
      lappend candidates [clock_driver $launch] slower
    }
    foreach {driver direction} $candidates {
      if {$driver eq "NULL"} continue
      set old [$driver getMaster]
      set new [twin [$old getName] $direction]
      if {$new eq "" || [$db findMaster $new] eq "NULL"} continue
      set wns [worst_slack -max -corner slow]
      set hold [hold_worst]
      $driver swapMaster [$db findMaster $new]
      if {[get_property [get_pins $name] slack_min] > $slack + 0.1 && [hold_worst] >= $hold - 0.01 &&
          [worst_slack -max -corner slow] >= min($wns, 0.0) - 0.01 && [window_width] <= max($width, $window_limit)} {
        puts [format "eco: clock of %s through %s as %s for hold, hold %.1f ps, setup WNS %.1f ps" \
          [$capture getName] [$driver getName] $new [hold_worst] [worst_slack -max -corner slow]]
        incr hold_clock_swaps
        incr accepted
        break
      }
      $driver swapMaster $old
    }
  }
  if {!$accepted} break
}
puts "eco: $hold_clock_swaps threshold swaps on the clock for hold"
report_slack "after clock swaps for hold"

# Narrow the core clock window by threshold swaps on clock drivers
# The cell that drives the clock pins of the latest registers moves to its faster twin, that of the earliest to its
# slower twin; where the driver has no such twin, the cell that drives its input is tried. A swap stays only if it
# moves its register toward the middle, keeps the window from widening, and leaves setup and hold as the clock swaps
# above do.
set window_swaps 0
set width [window_width]
for {set round 0} {$round < 12 && $width > $window_limit} {incr round} {
  lassign [core_window] low high sorted
  set candidates [dict create]
  foreach item $sorted {
    lassign $item arrival inst
    if {$arrival > $high - 1.0} {
      set direction faster
    } elseif {$arrival < $low + 1.0} {
      set direction slower
    } else {
      continue
    }
    set driver [clock_driver [sta::sta_to_db_inst $inst]]
    if {$driver ne "NULL" && ![dict exists $candidates $driver]} {
      dict set candidates $driver [list $direction [get_full_name $inst]/CLK]
    }
  }
  set accepted 0
  dict for {driver item} $candidates {
    lassign $item direction clock_pin
    for {set level 0} {$level < 2 && $driver ne "NULL"} {incr level} {
      set old [$driver getMaster]
      set new [twin [$old getName] $direction]
      if {$new ne "" && [$db findMaster $new] ne "NULL"} {
        set before [window_width]
        set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
        set wns [worst_slack -max -corner slow]
        set hold [hold_worst]
        $driver swapMaster [$db findMaster $new]
        set moved [expr {[get_property [get_pins $clock_pin] arrival_max_rise] - $arrival}]
        set after [window_width]
        if {($direction eq "faster" ? $moved < -0.1 : $moved > 0.1) && $after <= $before + 0.01 &&
            [worst_slack -max -corner slow] >= min($wns, $skew_margin) - 0.01 && [hold_worst] >= min($hold, 1.0)} {
          puts [format "eco: %s as %s moves %s by %.1f ps, core clock window %.1f ps, setup WNS %.1f ps, hold %.1f ps" \
            [$driver getName] $new $clock_pin $moved $after [worst_slack -max -corner slow] [hold_worst]]
          incr window_swaps
          incr accepted
          break
        }
        $driver swapMaster $old
      }
      # The cell that drives this driver's input
      set input NULL
      foreach iterm [$driver getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
          break
        }
      }
      set driver [expr {$input eq "NULL" || [$input getFirstOutput] eq "NULL" ? "NULL" : [[$input getFirstOutput] getInst]}]
    }
  }
  set width [window_width]
  if {!$accepted} break
}
puts [format "eco: %d threshold swaps on the clock for the window, core clock window %.1f ps" $window_swaps $width]
report_slack "after window swaps"

# Size cells where the swaps were not enough
# Sizing changes footprints, so the cells it resizes are legalized and their nets rerouted below. On run
# engine-route-3's database it took setup from -4.2 to +5.1 ps and resized 8 cells.
if {[worst_slack -max -corner slow] < 0.0} {
  start_incremental
  # Buffering and sizing need an estimate for the nets that they change; the routed database holds no global route
  # to every pin (RSZ-0074), so the estimate comes from placement.
  est::set_parasitics_src placement
  repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup" -skip_pin_swap -max_iterations 600
  report_slack "after sizing, on estimates for the changed nets"
}

# Pad the hold paths that still miss with a buffer at the register
set pads [dict create]
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 -group_path_count 400 \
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
if {[dict size $pads]} {
  start_incremental
}
dict for {name iterm} $pads {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master "eco_hold_pad_$padded"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "eco_hold_pad_net_$padded"]
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $iterm disconnect
  $iterm connect $net
  incr padded
}
puts "eco: $padded hold paths padded"
report_slack "repaired, on estimates for the changed nets"

# A master whose outline, pins and routing obstructions equal another's, as threshold twins' do
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    # The threshold implant layers differ between twins, and no wire meets them.
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Cells that are new, resized or moved
# A swapped cell keeps its footprint and its wires; a new or resized one is legalized and its nets rerouted.
set changed {}
set swapped 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed $inst
    continue
  }
  set before [lindex [dict get $cells_before $name] 0]
  if {$before eq [[$inst getMaster] getName]} continue
  if {[master_shapes [$db findMaster $before]] eq [master_shapes [$inst getMaster]]} {
    incr swapped
  } else {
    lappend changed $inst
  }
}
puts "eco: $swapped cells swapped to a twin of the same footprint, [llength $changed] cells new or resized"

# Legalize only those, with every other cell locked
if {[llength $changed]} {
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
  # How far legalization moved each buffer from its group's centre or its driver, in um
  dict for {name place} $split_places {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    puts [format "eco: %s placed %.1f um from its aim" $name \
      [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)}]]
  }
}
check_placement -verbose
if {$incremental} {
  global_route -end_incremental -congestion_report_file $logs/eco_congestion.rpt
}

# Nets to reroute: new nets, nets whose pins changed, nets on new, resized or moved cells, and nets that lost
# their wire
# Incremental global routing removes the wires of every net that an edit touches, those on a sizing pass's
# threshold swaps too, and only the nets in this list get new ones.
lassign [snapshot] cells_after nets_after
set reroute {}
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
    lappend reroute $net
  } elseif {[dict exists $wired_before $name] && [$net getWire] eq "NULL"} {
    lappend reroute $net
  }
}
foreach inst $changed {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_net $net]} {
      lappend reroute $net
    }
  }
}

set near_nets {}
if {[llength $changed]} {
  foreach net [nets_near $changed [expr {round(0.2 * $dbu)}]] {
    if {$net ni $reroute} {
      lappend near_nets $net
    }
  }
}
puts "eco: [llength $near_nets] more nets pass within 0.2 um of a new or resized cell"
lappend reroute {*}$near_nets
set reroute [lsort -unique $reroute]
puts "eco: [llength $reroute] nets to reroute"
# The check stage looks at the regions of these nets with every net regular.
set f [open $logs/eco_rerouted.txt w]
foreach net $reroute {
  puts $f [$net getName]
}
close $f

# One routing in this session (split.tcl says why); the second pass reroutes the nets named at markers left here.
set report $logs/eco_violations.rpt
file delete $report
if {[llength $reroute]} {
  route_holding_others $reroute $report
  set markers [read_markers $report]
  puts "eco: [llength $markers] markers after rerouting, left to the second pass"
  check_antennas -report_file $logs/eco_antennas.rpt
} else {
  set f [open $report w]
  close $f
}

# Every net keeps a wire
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

# Name nets apart from cells
# A Verilog module gives cells and nets one namespace. The global-route stage of run engine-route-4 named the
# output nets of its port-flop clock buffers and hold pads after the buffers (57 nets), and Yosys and Verilator
# refused the netlist. The names change only here, after the last reading of the parasitics, and no wire moves.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from cells"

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
} else {
  # No wire changed, so the routed database's extracted parasitics still describe every net.
  file copy -force $::env(ENGINE_DIR)/6_route.spef $::env(ENGINE_DIR)/6_2_eco.spef
  report_slack "no wire changed, on the extracted parasitics"
  report_checks -path_delay max -corner slow -group_path_count 20 -format end
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
