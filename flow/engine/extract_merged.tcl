# Merged layout extraction

# Read the kit and the layout
set kit $::env(KIT_DIR)
set_thread_count $::env(THREADS)
puts "extract: reading the technology and cells"
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_128x64.lef
foreach lef [split [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]] {
  if {$lef ne ""} { read_lef $lef }
}
puts "extract: reading $::env(LAYOUT)"
read_def $::env(LAYOUT)
set block [ord::get_db_block]
puts "extract: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Set the layer and via resistances as the flow does
# The via resistances of setRC.tcl replace the LEF's, and both levels' SPEF files were extracted with them.
# One liberty file sets the command units that setRC.tcl is written in.
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source $kit/setRC.tcl

# Extract with the flow's rules
# The kit has one set of rules, so the slow and fast corners share these parasitics, as in the flow.
define_process_corner -ext_model_index 0 typical
puts "extract: extracting with $kit/rcx_patterns.rules"
# A threshold of 0 keeps every coupling for analysis, where the flow grounds those under 0.1 fF.
set threshold [expr {[info exists ::env(COUPLING_THRESHOLD)] ? $::env(COUPLING_THRESHOLD) : 0.1}]
extract_parasitics -ext_model_file $kit/rcx_patterns.rules -coupling_threshold $threshold
puts "extract: writing $::env(SPEF)"
write_spef $::env(SPEF)
puts "extract: done"
