# Shard resizing

read_db $::env(SHARD_DIR)/5_place.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -setup_margin 5
report_worst_slack -max

write_db $::env(SHARD_DIR)/6_resize.odb
