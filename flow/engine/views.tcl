# Top hand-off views

# Load one corner alone
# With several corners in one session every timing view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set kit $::env(KIT_DIR)
set views $::env(ENGINE_DIR)/views
file mkdir $views
set_thread_count $::env(FLOW_THREADS)
source $kit/liberty_suppressions.tcl
suppress_message STA 1111
foreach flavour {L R SL} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
}
read_liberty $::env(SHARD_VIEWS)/flow_shard_$corner.lib
read_db $::env(ENGINE_DIR)/final.odb

# Read the constraints without input drivers
# TIMING_VIEW drops set_driving_cell, which write_timing_model would count into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  error "views: TIMING_VIEW must be set"
}
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)

# Read the parasitics
# The kit has one set of extraction rules, so each corner's file holds the same parasitics.
read_spef $::env(ENGINE_DIR)/final.spef
file copy -force $::env(ENGINE_DIR)/final.spef $views/flow_engine_$corner.spef

# Write the timing view
write_timing_model -library_name flow_engine_$corner -cell_name flow_engine $views/flow_engine_$corner.lib
puts "views: wrote $views/flow_engine_$corner.lib"

# Write the abstract, the netlist and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/flow_engine.lef
  file copy -force $::env(ENGINE_DIR)/final.v $views/flow_engine.v
  file copy -force $::env(ENGINE_SDC) $views/flow_engine.sdc
  puts "views: wrote $views/flow_engine.lef, $views/flow_engine.v and $views/flow_engine.sdc"
}
