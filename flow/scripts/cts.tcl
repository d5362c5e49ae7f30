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

# Build the tree in LVT buffers
# Dummy loads are left out, since the tree builder finds no layout for its dummy inverter in this kit (CTS-0118).
# Clusters of 30 keep the clock slew under the 60 ps limit at the typical corner, where clusters of 40 reached 62 ps.
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 60 \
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
