source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl

# INPUT AND OUTPUT
# BREAKDOWN_INPUT is a finished build folder (the one holding flow/ and signoff/), which is only read.
# Every file of this script goes to BREAKDOWN_OUTPUT, the scan report of the placement below too.
set input [file normalize $::env(BREAKDOWN_INPUT)]
set output [file normalize $::env(BREAKDOWN_OUTPUT)]
set build $input/flow
set view_dir $build/views
set netlist $build/synth/mitre_ffe.v
file mkdir $output
set threads 2
set_thread_count $threads

proc stage_dir {name} {
    set dir $::output/$name
    file mkdir $dir
    return $dir
}

# WRITERS
proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc write_cells {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $file w]
    puts $out "instance\tmaster\ttype\tarea_um2\tx_um\ty_um\tstatus\toutputs"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        lassign [$inst getLocation] x y
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
            }
        }
        puts $out [join [list [$inst getName] [$master getName] [$master getType] [format %.4f $area] \
            [microns $x] [microns $y] [$inst getPlacementStatus] [join $outputs " "]] \t]
    }
    close $out
}

# One line a signal net: its drivers and loads (instance/pin, or port:name), the masters of its
# loads, and the half perimeter of its pins in um.
proc write_nets {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    puts $out "net\tdrivers\tloads\tload_masters\thpwl_um"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set drivers {}
        set loads {}
        set masters {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set pin [$iterm getInst]
            set name "[$pin getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend drivers $name
            } else {
                lappend loads $name
                lappend masters [[$pin getMaster] getName]
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads port:[$bterm getName]
                lappend masters port
            } else {
                lappend drivers port:[$bterm getName]
            }
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set hpwl 0
        if {[llength $xs]} {
            set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        }
        puts $out [join [list [$net getName] [join $drivers " "] [join $loads " "] [join $masters " "] [microns $hpwl]] \t]
    }
    close $out
}

# The clock port behind each scan register of the final database.
proc write_clock_roots {file} {
    set out [open $file w]
    puts $out "instance\tclock"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        puts $out "[$inst getName]\t[clock_root [[clock_pin_of $inst] getNet]]"
    }
    close $out
}

# STAGE DATABASES
foreach stage {floorplan scan_swap pdn global_place detail_place cts_tree cts global_route route} {
    read_db $build/$stage/$stage.odb
    write_cells $output/cells_$stage.tsv
    if {$stage eq "global_place"} { write_nets $output/nets_global_place.tsv }
    if {$stage eq "route"} { write_clock_roots $output/clock_roots.tsv }
    ord::clear
}

# PLACEMENT WITHOUT THE REPAIR
# The global placement stage again, from the same database and with the same settings, but with the
# timing-driven pass kept from changing the netlist. Its nets are then held to the design's slew,
# load and fan-out limits at the slow corner, as repair_design sees them.
load_stage pdn
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $output/unrepaired_limits.rpt

# The repair keeps a margin on slew, so the nets within a fifth of the SDC's slew limit are listed too.
set in [open $sdc]
set found [regexp {set_max_transition ([0-9.]+) \[current_design\]} [read $in] line slew_limit]
close $in
if {!$found} { error "no block slew limit in $sdc" }
set_max_transition [expr {0.8 * $slew_limit}] [current_design]
report_check_types -max_slew -violators -digits 4 > $output/unrepaired_slew_margin.rpt
write_cells $output/cells_unrepaired.tsv
write_nets $output/nets_unrepaired.tsv
puts "BREAKDOWN written to $output"
