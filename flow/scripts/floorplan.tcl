# Shard floorplan

# Read the netlist
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_128x64.lef
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(NETLIST)
link_design flow_shard
read_sdc $::env(SDC_FILE)

# Drop the synthesis buffers and give each tie its own cell
remove_buffers
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Measure cells and macros
# Plain flops count at the size of their scan twin, which replaces them before placement.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: %d instances, cells %.1f um2, %d macros %.1f um2" \
    [llength [$block getInsts]] $cell_area [llength $macros] $macro_area]
if {[llength $macros] != 8} {
    error "floorplan: expected 8 SRAM macros, found [llength $macros]"
}

# Size the core for 52% utilization after routing, a quarter wider than tall
# The clock tree, hold buffers and repair add about 30% to the synthesized cell area by the end of routing. The wide
# outline gives the top a spine of about 50 um.
set growth 1.30
set aspect 1.25
set sram [[lindex $macros 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set site 0.054
set row 0.270
set channel 9.72
set core_area [expr {($cell_area * $growth + $macro_area) / 0.52}]
set core_width [expr {sqrt($core_area * $aspect)}]

# Keep room for both sub-table pairs and a middle gap of at least 5.4 um
set pair_width [expr {2 * $sram_width + $channel}]
set core_width [expr {max($core_width, 2 * $pair_width + 5.4)}]
set core_width [expr {ceil($core_width / $site) * $site}]
set core_height [expr {ceil($core_area / $core_width / $row) * $row}]
set core_height [expr {max($core_height, ceil((2 * $sram_height + 20.0) / $row) * $row)}]
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

# Inset the core so that the outer rails keep their vias
set margin_x 0.432
set margin_y 0.540
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $kit/openRoad/make_tracks.tcl

# Name the macros by sub-table and bank
# Bank lower holds index bit 7 = 0, bank upper holds 1.
set found {}
foreach inst $macros {
    if {![regexp {g_subtable\\?\[(\d+)\\?\]\.u_subtable\.u_(lower|upper)\.} [$inst getName] -> table bank]} {
        error "floorplan: unexpected SRAM instance [$inst getName]"
    }
    dict set found $table $bank [$inst getName]
}

# Place the SRAMs along the south edge
# Sub-tables 0 and 1 form the lower row and 2 and 3 the upper one, each pair flush with its side of the core.
# The lower bank is mirrored so that both banks face the channel between them, and the upper row is flipped so
# that its read data leaves near the compare logic.
set left $margin_x
set right [expr {$margin_x + $core_width - $pair_width}]
foreach {table x lower_orient upper_orient} [list 0 $left MY R0 1 $right MY R0 2 $left R180 MX 3 $right R180 MX] {
    # Start the upper row one track above the lower one, since place_macro moves each macro up onto the M4 tracks
    if {$table < 2} {
        set y $margin_y
    } else {
        set y [expr {[ord::dbu_to_microns [[[$block findInst [dict get $found 0 lower]] getBBox] yMax]] + 0.048}]
    }
    place_macro -macro_name [dict get $found $table lower] -location [list $x $y] -orientation $lower_orient
    place_macro -macro_name [dict get $found $table upper] -location [list [expr {$x + $sram_width + $channel}] $y] \
        -orientation $upper_orient
}

# Check every macro inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box_other [$other getBBox]
        if {[$box xMin] < [$box_other xMax] && [$box_other xMin] < [$box xMax] &&
            [$box yMin] < [$box_other yMax] && [$box_other yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-48s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Place the pins on the north edge
source [file join [file dirname [info script]] pins.tcl]

write_db $::env(SHARD_DIR)/1_floorplan.odb
