# Flow engine constraints

# Mode from the caller
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    error "flow_engine.sdc: SIGNOFF_MODE is not set (func or shift)"
}
if {$mode ni {func shift}} {
    error "flow_engine.sdc: unknown SIGNOFF_MODE '$mode'"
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
set core_period [get_property [get_clocks clk] period]

# Host clock
if {$mode eq "func"} {
    create_clock -name host_clk -period 2000 [get_ports host_clk]
} else {
    create_clock -name host_clk -period 10000 [get_ports host_clk]
}
set_clock_uncertainty -setup 60 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]
set host_period [get_property [get_clocks host_clk] period]

# Crossings between the clocks
# The clocks are asynchronous and each crossing goes through a synchronizer or a Gray-coded FIFO pointer. The bound of
# one core period, without clock latency, keeps a FIFO word settled before the pointer that qualifies it is sampled.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
# The same bound from the host side to the core side.
set_max_delay 909 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
# Hold is not checked between unrelated edges of the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
# Hold is not checked between unrelated edges of the asynchronous clocks.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs carry a wider derate. At this level the macro exists only where the shard netlist is linked flat.
set typical_only [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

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

# Drivers and loads
# Timing views are written with TIMING_VIEW set and no drivers, since write_timing_model would count the clock
# driver into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival host_clk]

# Ingress pipes and core reset, west edge
set ingress [get_ports {ing0_valid ing0_op[*] ing0_key[*] ing0_backend[*] ing0_tag[*]
                        ing1_valid ing1_op[*] ing1_key[*] ing1_backend[*] ing1_tag[*] rst_n}]
set ready [get_ports {ing0_ready ing1_ready}]
if {$mode eq "func"} {
    set_input_delay {*}$core -max 364 $ingress
    set_output_delay {*}$core -max 410 $ready
} else {
    set_input_delay {*}$core -max [expr {0.3 * $core_period}] $ingress
    set_output_delay {*}$core -max [expr {0.3 * $core_period}] $ready
}
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -min 0 $ready

# Lookup results, east edge
set results [get_ports {res0_* res1_*}]
if {$mode eq "func"} {
    set_output_delay {*}$core -max 410 $results
} else {
    set_output_delay {*}$core -max [expr {0.3 * $core_period}] $results
}
set_output_delay {*}$core -min 0 $results

# Host DMA and host reset, north edge
set host_inputs [get_ports {dma_out_ready dma_in_valid dma_in_data[*] host_rst_n}]
set host_outputs [get_ports {dma_out_valid dma_out_data[*] dma_in_ready}]
if {$mode eq "func"} {
    set_input_delay {*}$host -max 1000 $host_inputs
    set_output_delay {*}$host -max 1000 $host_outputs
} else {
    set_input_delay {*}$host -max [expr {0.3 * $host_period}] $host_inputs
    set_output_delay {*}$host -max [expr {0.3 * $host_period}] $host_outputs
}
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -min 0 $host_outputs

# Scan chains, south edge: chain 4 is the host chain, the others are core chains
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [get_full_name $port]
    if {$name in {scan_in[4] scan_out[4]}} continue
    if {[string match scan_in* $name]} { lappend core_scan_in $port } else { lappend core_scan_out $port }
}
set host_scan_in [get_ports {scan_in[4]}]
set host_scan_out [get_ports {scan_out[4]}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$host -max [expr {0.3 * $host_period}] $host_scan_in
set_input_delay {*}$host -min 0 $host_scan_in
set_output_delay {*}$host -max [expr {0.3 * $host_period}] $host_scan_out
set_output_delay {*}$host -min 0 $host_scan_out

# Scan enable
# It is timed from clk alone. A second delay on host_clk would put its paths to core flops under the 909 ps crossing bound, 600 ps after the host edge.
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
