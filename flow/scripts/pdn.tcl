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
# share of the drop is 0.5%. At 5.4 um the SRAMs alone drew an estimated 0.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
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

write_db $::env(SHARD_DIR)/3_pdn.odb
