# Shard power grid

read_db $::env(SHARD_DIR)/2_tapcell.odb
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with the M6 straps as the shard's supply pins
# M6 runs at 2.16 um against the kit's 5.4 um, since the top feeds the shard only through these pins and the shard's
# share of the drop is 0.5%. At 5.4 um the SRAMs alone drew an estimated 0.6%. M5 runs at 2.7 um, because at 5.4 um
# a sub-table channel can hold a single pair, and the SRAM clock buffer 2.2 um from it dropped 0.54% on its rails.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: M5 straps at twice the core density across their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that every supply pin is on its net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open
        }
    }
}
if {$open} {
    error "pdn: $open supply pins are not connected"
}

# Block M6 north of the macros
# The top routes east to west on M6 over the shard's logic, between the supply straps. Over the macros, which take
# M1 to M4, the shard keeps M6 for its own horizontal wires.
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}
set die [$block getDieArea]
set band_bottom [expr {$macro_top + [ord::microns_to_dbu 1.08]}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] [$die xMin] $band_bottom [$die xMax] [$die yMax]
puts [format "pdn: M6 left to the top above y = %.3f um" [ord::dbu_to_microns $band_bottom]]

write_db $::env(SHARD_DIR)/3_pdn.odb
