# Shard hand-off views

# Load one corner alone
# With several corners in one session every timing view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set kit $::env(KIT_DIR)
set views $::env(SHARD_DIR)/views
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
read_liberty $kit/lib/NLDM/fakeram7_128x64.lib
read_db $::env(SHARD_DIR)/final.odb

# Read the constraints without input drivers
# TIMING_VIEW drops set_driving_cell, which write_timing_model would count into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    error "views: TIMING_VIEW must be set"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Read the parasitics
# The kit has one set of extraction rules, so each corner's file holds the same parasitics.
read_spef $::env(SHARD_DIR)/final.spef
file copy -force $::env(SHARD_DIR)/final.spef $views/flow_shard_$corner.spef

# Write the timing view
write_timing_model -library_name flow_shard_$corner -cell_name flow_shard $views/flow_shard_$corner.lib
puts "views: wrote $views/flow_shard_$corner.lib"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/flow_shard.lef

    # Find the M6 band left to the top
    set block [ord::get_db_block]
    set band_bottom {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            set band_bottom [$box yMin]
        }
    }
    if {$band_bottom eq {}} {
        error "views: the shard has no M6 obstruction north of its macros"
    }

    # Check that no signal wire runs on M6 in that band
    set def [read [open $::env(SHARD_DIR)/final.def]]
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $def -> def_units] || $def_units != [$block getDefUnits]} {
        error "views: final.def is not in the database's units"
    }
    if {![regexp {\nNETS \d+ ;(.*)\nEND NETS} $def -> nets]} {
        error "views: final.def has no NETS section"
    }
    set m6_wires 0
    set m6_in_band 0
    foreach {match points} [regexp -all -inline {(?:ROUTED|NEW) M6 ((?:\( [^)]* \) ?)+)} $nets] {
        incr m6_wires
        foreach {point x y} [regexp -all -inline {\( (\S+) (\S+)[^)]*\)} $points] {
            if {$y ne "*" && $y > $band_bottom} {
                incr m6_in_band
            }
        }
    }
    puts "views: $m6_wires signal wire segments on M6, $m6_in_band points in the top's band"
    if {$m6_in_band} {
        error "views: $m6_in_band M6 wire points lie in the band left to the top"
    }

    # Cut the M6 obstruction back to the macros
    # The bloated abstract covers every occupied layer, and the supply straps stay as pins.
    set file [open $views/flow_shard.lef]
    set lef [read $file]
    close $file
    set pattern {(\n  OBS\n(?:.*\n)*?    LAYER M6 ;\n     RECT +)(\S+) (\S+) (\S+) (\S+)( ;\n)(?!     RECT)}
    if {![regexp $pattern $lef -> head left bottom right top tail]} {
        error "views: the abstract has no single M6 obstruction to cut back"
    }
    set band [format %.3f [ord::dbu_to_microns $band_bottom]]
    regsub $pattern $lef "\\1$left $bottom $right $band\\6" lef
    set file [open $views/flow_shard.lef w]
    puts -nonewline $file $lef
    close $file
    puts "views: M6 obstruction cut back to y = $band um"
    file copy -force $::env(SHARD_DIR)/final.v $views/flow_shard.v
    file copy -force $::env(SDC_FILE) $views/flow_shard.sdc
    puts "views: wrote $views/flow_shard.lef, $views/flow_shard.v and $views/flow_shard.sdc"
}
