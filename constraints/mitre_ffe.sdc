# MODE
# signoff sets SIGNOFF_MODE to func or shift. The flow leaves it unset and times func periods with
# scan_en and test_mode free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# CLOCKS
# CLK_PERIOD picks the speed grade's func period (13.333 ns at 75 MHz, 10.0 ns at 100 MHz).
if {[info exists ::CLK_PERIOD]} {
    set func_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set func_period $::env(CLK_PERIOD)
} else {
    set func_period 13.333
}
if {$mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period $func_period
}
set ring_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CASE ANALYSIS
# Shift holds both test inputs high; func holds them low.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# SLEW LIMIT
# The kit's 0.04 ns limit on the SRAM address and mask pins is met by no cell. Their setup and hold
# tables are flat over the whole slew range, as for din0, csb0 and web0, which carry the library's
# default of 0.5 ns. An SDC limit can't name a pin, so that value holds for the whole block.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# PIXEL INPUT AND FUSED OUTPUT
# The DMA and ISP neighbours are balanced to our insertion delay, so these count from the mean arrival.
set core [at_mean_arrival clk]
set in_ports [get_ports {in_valid in_tile_start in_last_frame in_data[*]}]
set out_ports [get_ports {out_valid out_tile_start out_data[*]}]
if {$mode eq "shift"} {
    set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [concat $in_ports [get_ports out_ready]]
    set_input_delay {*}$core -min 0.0 [concat $in_ports [get_ports out_ready]]
    set_output_delay {*}$core -max [expr {0.4 * $clk_period}] [concat $out_ports [get_ports in_ready]]
    set_output_delay {*}$core -min 0.0 [concat $out_ports [get_ports in_ready]]
} else {
    set_input_delay {*}$core -max 5.3 $in_ports
    set_input_delay {*}$core -min 0.0 $in_ports
    set_output_delay {*}$core -max 5.3 [get_ports in_ready]
    set_output_delay {*}$core -min 0.0 [get_ports in_ready]
    set_input_delay {*}$core -max 6.7 [get_ports out_ready]
    set_input_delay {*}$core -min 0.0 [get_ports out_ready]
    set_output_delay {*}$core -max 6.7 $out_ports
    set_output_delay {*}$core -min 0.0 $out_ports
}

# REGISTER RING
# The ring neighbours are not balanced to our tree, so these count from the ring_clk pin.
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
if {$mode eq "shift"} {
    set ring [at_mean_arrival ring_clk]
    set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_in
    set_input_delay {*}$ring -min 0.0 $ring_in
    set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_out
    set_output_delay {*}$ring -min 0.0 $ring_out
} else {
    set_input_delay -clock ring_clk -max 18.0 $ring_in
    set_input_delay -clock ring_clk -min 0.0 $ring_in
    set_output_delay -clock ring_clk -max 18.0 $ring_out
    set_output_delay -clock ring_clk -min 0.0 $ring_out
}

# SCAN
# In shift each scan port has 40% of its clock's period outside the block. The last chain ends in the
# ring domain behind a lockup latch, so its output counts from ring_clk. In func the scan outputs are
# gated by scan_en and constant, and the scan inputs, which then reach only the unselected scan data
# pins, are held too. The flow times every scan port at 40% of the func period against clk, since its
# scan_en is free and would otherwise cross to ring_clk at scan_out[7].
set scan_inputs [get_ports {scan_in[*]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_ring_out [get_ports {scan_out[7]}]
if {$mode eq "func"} {
    set_case_analysis 0 $scan_inputs
} else {
    if {$mode eq "flow"} {
        set ring $core
        set ring_period $clk_period

        # Both test inputs are static in each sign-off mode. The flow still times them, from the
        # start of the period, so that their buffer trees are built and repaired.
        set_input_delay {*}$core 0.0 [get_ports {scan_en test_mode}]
    }
    set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $scan_inputs
    set_input_delay {*}$core -min 0.0 $scan_inputs
    set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $scan_core_out
    set_output_delay {*}$core -min 0.0 $scan_core_out
    set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] $scan_ring_out
    set_output_delay {*}$ring -min 0.0 $scan_ring_out
}

# RESETS
# Both resets assert asynchronously and are released through two-flop synchronizers. Each has an
# input delay of zero on its own clock, and the bound keeps the assertion, and the test_mode bypass,
# within one core period of every register. Only the synchronized release is timed for hold.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 10.0 -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# In function clk and ring_clk are asynchronous. Every crossing ends on a two-flop synchronizer or on
# data held stable by a synchronized handshake, so the path needs only a bound, one core period, and
# no hold check.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# In shift both ports carry the same 40 ns clock in phase, and paths from clk to ring_clk are timed
# whole, chain 7's lockup crossing among them. No chain crosses from ring_clk to clk. Every path that
# way ends on the D input of a scan flop, which scan_en deselects, so it takes no hold check
# (flow/shift_crossings.tcl proves it on the routed layout).
if {$mode eq "shift"} {
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
