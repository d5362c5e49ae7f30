# Top parasitics of the routed database, for the timing ECO
# Extraction drops the router's patches from the wires in memory, after which the detailed router saw about
# 700,000 violations in its first pass of the ECO; the ECO therefore reads these parasitics in a session of its own.
# The kit has one set of extraction rules, so both corners read the same parasitics.

read_db $::env(ENGINE_DIR)/6_route.odb
source [file join [file dirname [info script]] libraries.tcl]
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(ENGINE_DIR)/6_route.spef
