set root [file normalize [file dirname [info script]]/..]
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set file_list $::env(SYNTH_FILE_LIST)
set out_dir $::env(SYNTH_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set_thread_count $threads

# LIBRARIES
# The cell library comes first since it sets the units; the macros' typical views follow.
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# CELL CHOICE
# Probe, power-domain and clock-gate cells stay out of the logic. Every flop the library offers has a
# scan twin, so no register kind is barred.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*clkp_* sky130_fd_sc_hd__dl*}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# REGISTERS
# Registers keep their names and polarity for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# SOURCES
set files {}
foreach line [split [read [open $file_list]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files [file join $root $line] }
}
# A LANES value from the environment overrides the top's parameter; empty keeps the RTL's own.
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    read_rtl -top mitre_ffe -parameter LANES=$::env(LANES) {*}$files
} else {
    read_rtl -top mitre_ffe {*}$files
}
link_design mitre_ffe

# CONSTRAINTS
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $root/constraints/mitre_ffe.sdc

# Clock gates are instantiated on purpose, and some are enabled in every cycle.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4"]

synthesize
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist $out_dir/mitre_ffe.v
