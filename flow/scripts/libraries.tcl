# Shard libraries and corners

set_thread_count $::env(FLOW_THREADS)
set kit $::env(KIT_DIR)
source $kit/liberty_suppressions.tcl

# The fast RVT views of a few XOR and half-adder cells name arcs that the slow views lack, which leaves those arcs
# on their slow delays at the fast corner; the message repeats for every such arc.
suppress_message STA 1111

# Slow and fast corners, every flavour
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {L R SL} {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
    }
    # The SRAM has a typical view only, and the constraints derate it.
    read_liberty -corner $corner $kit/lib/NLDM/fakeram7_128x64.lib
}
