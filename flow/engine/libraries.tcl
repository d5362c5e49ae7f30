# Top libraries and corners

set_thread_count $::env(FLOW_THREADS)
set kit $::env(KIT_DIR)
source $kit/liberty_suppressions.tcl

# The fast RVT views of a few XOR and half-adder cells name arcs that the slow views lack, which leaves those arcs
# on their slow delays at the fast corner; the message repeats for every such arc.
suppress_message STA 1111

# Slow and fast corners, every flavour, and the shard's view of each
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {L R SL} {
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
    read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $::env(SHARD_VIEWS)/flow_shard_$corner.lib
}

# Cells kept out of the netlist, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Wire estimates and layers
# Top signals stay on M2 to M7, below the M8 and M9 mesh.
source $kit/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Free the scan enable after the constraints are read
# The scan enable is static in both modes that sign-off times, so its setup at speed is left out of repair. It stays
# timed for slew, capacitance and hold.
proc free_scan_enable {} {
  set_false_path -setup -from [get_ports scan_en]
}
