# Flow shard constraints

# Mode from the caller
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    error "flow_shard.sdc: SIGNOFF_MODE is not set (func or shift)"
}
if {$mode ni {func shift}} {
    error "flow_shard.sdc: unknown SIGNOFF_MODE '$mode'"
}

# Core clock
if {$mode eq "func"} {
    create_clock -name clk -period 909 [get_ports clk]
    set_clock_uncertainty -setup 27 [get_clocks clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    set_clock_uncertainty -setup 60 [get_clocks clk]
}
set_clock_uncertainty -hold 8 [get_clocks clk]
set period [get_property [get_clocks clk] period]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Scan enable
# Functional mode holds scan enable low. The flow sets SCAN_ENABLE_FREE so that shift paths get hold repair as well.
set scan_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {$mode eq "func" && !$scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan enable high for the whole test.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads of the top
# Timing views are written with TIMING_VIEW set and no drivers, since write_timing_model would count the clock
# driver into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request from the spine
set requests [get_ports {req_* rst_n}]
if {$mode eq "func"} {
    set_input_delay {*}$outside -max 450 $requests
} else {
    set_input_delay {*}$outside -max [expr {0.3 * $period}] $requests
}
set_input_delay {*}$outside -min 0 $requests

# Result and victim to the spine
set results [get_ports {rsp_* vic_*}]
if {$mode eq "func"} {
    set_output_delay {*}$outside -max 600 $results
} else {
    set_output_delay {*}$outside -max [expr {0.3 * $period}] $results
}
set_output_delay {*}$outside -min 0 $results

# Scan ports
set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
