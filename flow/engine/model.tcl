# Shard timing model

read_db $::env(SHARD_PLACED)
set corner $::env(MODEL_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

# Read one corner
set kit $::env(KIT_DIR)
foreach flavour {L R SL} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
}
read_liberty $kit/lib/NLDM/fakeram7_128x64.lib

# Read the shard's constraints without their drivers
# write_timing_model counts an input's driving cell into every arc from that input, the clock's included, so the drivers are left out.
set source [open $::env(SHARD_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
file mkdir $::env(SHARD_VIEWS)
set constraints $::env(SHARD_VIEWS)/flow_shard_$corner.sdc
set copy [open $constraints w]
puts $copy [join $lines \n]
close $copy
read_sdc $constraints

# Estimate wires from the placement
source $kit/setRC.tcl
estimate_parasitics -placement

set model $::env(SHARD_VIEWS)/flow_shard_$corner.lib
write_timing_model -library_name flow_shard_$corner -cell_name flow_shard $model

# Drop the clock tree paths
# The placed shard has no clock tree yet, so these come from one unbuffered clock net (over 800 ps) and would skew every
# arc at the top. Without them the model is ideal, like the top's own clock before its tree is built.
set source [open $model]
set text [read $source]
close $source
set kept ""
set dropped 0
while {[regexp -indices {timing\(\) \{} $text start]} {
  set open [lindex $start 1]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}"} { incr depth -1 }
    if {$depth == 0} break
  }
  set group [string range $text [lindex $start 0] $index]
  if {[string match *clock_tree_path* $group]} {
    append kept [string trimright [string range $text 0 [expr {[lindex $start 0] - 1}]] " "]
    incr dropped
  } else {
    append kept [string range $text 0 $index]
  }
  set text [string range $text [expr {$index + 1}] end]
}
append kept $text
set target [open $model w]
puts -nonewline $target $kept
close $target
puts "model: $dropped clock tree paths dropped from $model"
