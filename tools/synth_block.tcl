set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $threads

# LIBRARIES
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# CELL CHOICE
# As for the whole design, so that the block's cells could have come from its synthesis. A patch for
# the spare cells (SYNTH_CELLS) takes those cells alone.
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
    set library [read [open $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]]
    set others {}
    foreach {- cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $library] {
        if {[string map {sky130_fd_sc_hd__ ""} $cell] ni $::env(SYNTH_CELLS)} { lappend others $cell }
    }
    set_dont_use $others
} else {
    set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*clkp_* sky130_fd_sc_hd__dl*}
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# SOURCES
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# CONSTRAINTS
# A block without them is built for area.
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    read_sdc $::env(SYNTH_SDC)
}

synthesize
report_results
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist $out_dir/$top.v
