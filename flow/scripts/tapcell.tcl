# Shard taps

read_db $::env(SHARD_DIR)/1_floorplan.odb
set block [ord::get_db_block]

# Cut the rows around the SRAMs and tap every row segment at both ends
# The end caps are taps too, so the short rows in the SRAM channels keep their wells tied.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 \
    -halo_width_y 1.08

# Check that no row is left without a tap
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} continue
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { incr inside }
        }
    }
    if {!$inside} {
        error "tapcell: row [$row getName] has no tap"
    }
    incr rows
}
puts "tapcell: [dict size $taps] row heights, $rows rows, every row tapped"

write_db $::env(SHARD_DIR)/2_tapcell.odb
