# Shard clock tree

read_db $::env(SHARD_DIR)/placed.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Estimate clock wires on M5
# The kit's clock estimate (51 ohm/um) is for thin layers, and the tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well before the flops.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_subtable\\?\[(\d+)\\?\]} [$inst getName] -> table]} {
        error "cts: SRAM [$inst getName] belongs to no sub-table"
    }
    set pin [$inst findITerm clk]
    dict lappend macro_pins $table $pin
    $pin disconnect
}
puts "cts: clock pins of [dict size $macro_pins] SRAM pairs set aside"

# Split the clock gates into groups of nearby registers
# With one gate per register bank, the bank's own tree hung below a tree of gates, six cells below the clk pin, and
# the tree builder padded every other branch to that depth. Each gate is cloned so that every copy drives at most
# 16 registers from among them and takes the place of a leaf buffer. ICGx5 keeps the clock slew of a copy near that
# of a leaf.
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

set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    $gate swapMaster $gate_master
    set index 0
    foreach group [split_sinks $sinks] {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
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

# Build the tree in LVT buffers
# Dummy loads are left out, since the tree builder finds no layout for its dummy inverter in this kit (CTS-0118).
# Clusters of 30 keep the clock slew under the 60 ps limit at the typical corner, where clusters of 40 reached 62 ps.
# The gate copies count as macro sinks. Leaves of up to 8 copies within 40 um gave even branches, where the default
# of 4 within 50 um gave 25 leaves on two unequal branches. Only the clk net is built, so each copy drives its
# registers directly.
clock_tree_synthesis \
    -clk_nets [[[$block findBTerm clk] getNet] getName] \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 60 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -repair_clock_nets

# Find the leaves of the ungated tree
# A leaf net drives flops and is reached from the clock pin through buffers alone.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match SDFH* [$master getName]]} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves $net
    }
}
if {![llength $leaves]} {
    error "cts: no flop hangs on the ungated tree"
}

# Hang each SRAM pair on the register tree
# Each clock pin loads 25 fF, too much to add to a leaf, so every pair gets a buffer in its channel. It is fed from
# the net two buffers above the nearest leaf, since its own delay and the long wire to the channel make up the rest
# of the flops' insertion delay.
dict for {table pins} $macro_pins {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set nearest ""
    set distance 1e12
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] leaf_x leaf_y
            set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$gap < $distance} {
                set distance $gap
                set nearest [$iterm getInst]
            }
        }
    }
    set above [[$nearest findITerm A] getNet]
    set parent [[[[$above getFirstOutput] getInst] findITerm A] getNet]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_sram_$table]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$table]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    puts [format "cts: sub-table %d SRAMs on %s, fed from %s, %.1f um from leaf %s" $table [$buffer getName] \
        [$parent getName] [ord::dbu_to_microns $distance] [$nearest getName]]
}
global_connect

# Time the built tree
# The port budgets count from the mean arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
# The hold margin covers the flat timing at the top, which has read hold inside a block a few ps worse.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (both corners)" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

write_db $::env(SHARD_DIR)/7_cts.odb
