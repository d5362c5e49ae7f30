# Top global routing

read_db $::env(ENGINE_DIR)/4_cts.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
free_scan_enable

# Route and check for overflow
pin_access
global_route -congestion_report_file $::env(ENGINE_DIR)/logs/grt_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
puts [format "grt: before repair, setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Repair on routed parasitics and reroute what moved
# Hold is repaired to 15 ps, since detailed routing and extraction took back about 7 ps in the shard.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ENGINE_DIR)/logs/grt_congestion_repair.rpt

# Repair hold once more after the reroute
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ENGINE_DIR)/logs/grt_congestion_hold.rpt
check_placement -verbose

# Judge timing here, before detailed routing
estimate_parasitics -global_routing
puts [format "grt: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (both corners)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

write_db $::env(ENGINE_DIR)/5_grt.odb
