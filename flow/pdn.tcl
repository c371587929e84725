source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
load_stage scan_swap

# ROWS
# Rows are cut out of every hard blockage, the macro halos and the corners beyond the clock reach, so
# that no row piece is left without taps. A piece under 5 um holds no useful cell and is dropped.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach area $hard {
        if {[$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} continue
        set kept {}
        foreach span $spans {
            lassign $span low high
            if {[$area xMax] <= $low || [$area xMin] >= $high} { lappend kept $span; continue }
            if {[$area xMin] > $low} { lappend kept [list $low [$area xMin]] }
            if {[$area xMax] < $high} { lappend kept [list [$area xMax] $high] }
        }
        set spans $kept
    }
    if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    incr cut
    set piece 0
    foreach span $spans {
        lassign $span low high
        set first [expr {$origin + int(ceil(($low - $origin) / double($pitch))) * $pitch}]
        set sites [expr {int(($high - $first) / $pitch)}]
        if {$sites * $pitch < 5 * $dbu} continue
        odb::dbRow_create $block ${name}_$piece $site $first $y $orient HORIZONTAL $sites $pitch
        incr piece
    }
}
puts "ROWS cut $cut rows round hard blockages"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $halo -halo_width_y $halo

# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# met1 rails, sparse met4 straps so that met4 stays mostly for signals, and met5 straps, whose ends on
# the west and east edges are the block's supply pins. A static drop of about 10 mV is expected.
set met4_pitch 150.0
set met5_pitch 60.0
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $met4_pitch -offset [expr {$met4_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The core's met5 straps cross each macro, and vias join them to the macro's met4 vccd1 and vssd1 pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [join $sram_masters |] -halo $halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_supplies
save_stage pdn
