# Shard global placement

read_db $::env(SHARD_DIR)/4_scan.odb
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_sdc $::env(SDC_FILE)

# Buffer every port that switches
buffer_ports

# Place for timing and routability
global_placement -timing_driven -routability_driven -density 0.62

write_db $::env(SHARD_DIR)/5_place.odb

# Stop on an unconstrained endpoint or an unclocked register
tee -variable problems -quiet {check_setup -verbose}
if {[string trim $problems] ne {}} {
    puts $problems
    error "place: check_setup found problems"
}
puts "place: check_setup clean"
