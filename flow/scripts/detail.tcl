# Shard detailed placement

read_db $::env(SHARD_DIR)/6_resize.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_sdc $::env(SDC_FILE)

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every placed cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(SHARD_DIR)/placed.odb
write_def $::env(SHARD_DIR)/placed.def
write_verilog $::env(SHARD_DIR)/placed.v
