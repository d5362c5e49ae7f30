# Flat timing and clock insertion

# Session settings
set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit $::env(KIT_DIR)
sta::set_thread_count $::env(FLAT_THREADS)

# Name the result files
# The constraints are read at the global level and set names of their own, so the file names live in a namespace.
namespace eval flat {
    variable results $::env(FLAT_RESULTS)
    variable report $::env(FLAT_REPORT)
}
file delete $flat::results $flat::report

# Keep a result line for the driver
proc result {args} {
    set out [open $flat::results a]
    puts $out [join $args " "]
    close $out
    puts "flat: [join $args { }]"
}

# Capture what a command prints
# OpenSTA's own capture procedure hides errors, so this one passes them on.
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# Print a report and keep it
proc keep {command} {
    set text [capture $command]
    puts -nonewline $text
    set out [open $flat::report a]
    puts -nonewline $out $text
    close $out
}

# Read one corner
# The SRAM has a typical view only, which the constraints derate.
puts "flat: reading the $corner corner"
# The fast RVT views of a few cells name arcs that the slow views lack, and a few views give timing groups to an
# output (STA-1111 and STA-1212, one line for each arc).
suppress_msg 1111 1212
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {L R SL} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
}
read_liberty $::env(FLAT_MACRO_LIB)
result corner $corner
result mode $mode

# Link the netlists flat
foreach netlist $::env(FLAT_NETLISTS) {
    puts "flat: reading $netlist"
    read_verilog $netlist
}
link_design $design

# Find the partition copies
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set copies {}
if {$block ne ""} {
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst ref_name] eq $block} { lappend copies [get_full_name $inst] }
    }
    set copies [lsort -dictionary $copies]
    if {[llength $copies] != $::env(FLAT_BLOCK_COUNT)} {
        error "flat: found [llength $copies] copies of $block, expected $::env(FLAT_BLOCK_COUNT)"
    }
}
result copies [llength $copies] {*}$copies

# Read the parasitics
# The partition's extraction is read once for each copy under its instance path.
if {$::env(FLAT_SPEF) ne ""} {
    puts "flat: reading $::env(FLAT_SPEF)"
    read_spef $::env(FLAT_SPEF)
    result parasitics extracted
} else {
    puts "flat: running without parasitics for $design, every figure is an estimate"
    result parasitics none
}
# Parasitics of the merged layout hold every copy already.
if {$::env(FLAT_BLOCK_SPEF) ne ""} {
    foreach copy $copies {
        puts "flat: reading $::env(FLAT_BLOCK_SPEF) for $copy"
        read_spef -path $copy $::env(FLAT_BLOCK_SPEF)
    }
}

# Apply the constraints with the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
puts "flat: reading $::env(FLAT_SDC) in mode $mode"
read_sdc $::env(FLAT_SDC)

# Read the parasitics again
# A load set after the parasitics is timed wrongly until they are read again. The top's file replaces the whole of
# every net that crosses a partition pin, which drops the partition's side of it, so each copy's file follows.
if {$::env(FLAT_SPEF) ne ""} {
    read_spef $::env(FLAT_SPEF)
}
if {$::env(FLAT_BLOCK_SPEF) ne ""} {
    foreach copy $copies {
        read_spef -path $copy $::env(FLAT_BLOCK_SPEF)
    }
}

# Count drivers with parasitics on one side of a partition pin only
if {$::env(FLAT_SPEF) ne ""} {
    set annotation [capture {report_parasitic_annotation}]
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "flat: report_parasitic_annotation printed no count of partially unannotated drivers"
    }
    result partially_annotated $partial
}
set_propagated_clock [all_clocks]

# Open the clock gates that scan enable holds
# OpenSTA disables the rising clock arc of an ICG whose test enable is held at 1, which leaves its flops unclocked
# in shift mode. Such a gate passes its clock whatever its enable, so its test enable is taken as 0 here and its
# enable check is dropped.
set held_gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
        set_case_analysis 0 $enable
        set_disable_timing -from CLK -to ENA $cell
        incr held_gates
    }
}
result held_gates $held_gates

# Check the constraints
puts "flat: checking the constraints"
keep {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set problems [capture {check_setup -unconstrained_endpoints}]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $problems -> unconstrained
result unconstrained $unconstrained
set other [capture {check_setup -no_clock -multiple_clock -loops -generated_clocks}]
result constraint_warnings [llength [regexp -all -inline -line {^Warning} $other]]

# Report setup and hold
puts "flat: timing setup and hold"
result setup_wns_ps [format %.3f [worst_slack -max]]
result setup_tns_ps [format %.3f [total_negative_slack -max]]
result hold_wns_ps [format %.3f [worst_slack -min]]
result hold_tns_ps [format %.3f [total_negative_slack -min]]
keep {report_checks -path_delay max -group_path_count 20 -format end}
keep {report_checks -path_delay min -group_path_count 20 -format end}
keep {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
keep {report_checks -path_delay min -fields {slew cap fanout} -digits 1}

# Name the clock driver
# Insertion is counted from the clk port, so it includes the driving cell that the constraints put on it.
set constraints [file rootname $flat::report].sdc
write_sdc -no_timestamp $constraints
set driver none
set in [open $constraints]
foreach line [split [read $in] "\n"] {
    if {[regexp {^set_driving_cell .*-lib_cell (\S+) .*\[get_ports \{clk\}\]$} $line -> cell]} {
        set driver $cell
    }
}
close $in
set port_pin [sta::get_port_pin [get_ports clk]]
set port_arrival [get_property $port_pin arrival_max_rise]
set first_load 1e9
foreach pin [get_pins -of_objects [get_nets clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        set first_load [expr {min($first_load, [get_property $pin arrival_max_rise])}]
    }
}
if {$first_load == 1e9} {
    error "flat: the clk net has no load"
}
result clock_driver $driver [format %.1f $port_arrival] [format %.1f $first_load]

# Late arrival at each sink
# Only flops and macros are sinks of the limit, and the edge-triggered registers leave out the latch-based clock gates.
proc late_arrivals {clock} {
    set arrivals {}
    set macros 0
    set unclocked 0
    foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq $::env(FLAT_MACRO)} {
            incr macros
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "flat: no clock arrival at [get_full_name $pin]"
            incr unclocked
            continue
        }
        lappend arrivals [get_full_name $pin] $arrival
    }
    return [list $arrivals $macros $unclocked]
}

# Summarize a group of sinks
proc spread {arrivals} {
    set times [dict values $arrivals]
    if {![llength $times]} { return {0 0 0 0 0} }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    return [list [llength $times] [format %.1f $low] [format %.1f $high] [format %.1f $mean] [format %.1f $skew]]
}

# Measure the core clock
puts "flat: measuring clock arrivals"
lassign [late_arrivals clk] core_arrivals macros unclocked
if {![dict size $core_arrivals]} {
    error "flat: clock clk reaches no flop or macro"
}
result core_sinks {*}[spread $core_arrivals] macros $macros unclocked $unclocked

# Measure each copy and the top's own sinks
set own $core_arrivals
foreach copy $copies {
    set inside [dict filter $core_arrivals key $copy/*]
    result core_copy $copy {*}[spread $inside]
    set own [dict remove $own {*}[dict keys $inside]]
}
if {[llength $copies]} {
    result core_own {*}[spread $own]
}

# Measure the host clock
if {[info exists ::env(FLAT_HOST_CLOCK)] && $::env(FLAT_HOST_CLOCK) ne ""} {
    lassign [late_arrivals $::env(FLAT_HOST_CLOCK)] host_arrivals host_macros host_unclocked
    if {![dict size $host_arrivals]} {
        error "flat: clock $::env(FLAT_HOST_CLOCK) reaches no flop"
    }
    result host_sinks {*}[spread $host_arrivals] unclocked $host_unclocked
}

# List the latest and earliest sinks
set ranked [lsort -real -stride 2 -index 1 $core_arrivals]
set lines {}
foreach {pin time} [lrange $ranked 0 19] { lappend lines [format "early %8.1f %s" $time $pin] }
foreach {pin time} [lrange $ranked end-19 end] { lappend lines [format "late  %8.1f %s" $time $pin] }
keep {puts "Earliest and latest core clock sinks (ps)\n[join $lines \n]"}
result done
