# Top detailed routing

read_db $::env(ENGINE_DIR)/5_grt.odb
source [file join [file dirname [info script]] libraries.tcl]
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)

# Route within the global routes, on the layers that the settings give
# The passes stop after the eighth: in run engine-drt-5 the seventh, eighth and ninth passes each ended at the same
# 19 markers, 50 minutes a pass. The repair stage that follows reroutes what is left (drt_fix.tcl).
detailed_route \
  -output_drc $::env(ENGINE_DIR)/logs/drt_violations.rpt \
  -droute_end_iter 7 \
  -drc_report_iter_step 1 \
  -verbose 1

# Check antennas and opens
check_antennas -report_file $::env(ENGINE_DIR)/logs/drt_antennas.rpt
if {![design_is_routed]} {
  error "drt: some nets are not routed"
}

# Count the router's remaining markers, which the repair stage reads
set report $::env(ENGINE_DIR)/logs/drt_violations.rpt
if {![file exists $report]} {
  error "drt: the router wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type:} [read [open $report]]]
puts "drt: $violations violations left"

write_db $::env(ENGINE_DIR)/6_1_route.odb
