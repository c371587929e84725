source [file dirname [info script]]/settings.tcl

# The supply rails would cover the cells, so the picture is drawn from a copy without special nets.
set in [open $::env(PICTURE_DEF)]
set text [read $in]
close $in
regsub {\nSPECIALNETS .*?\nEND SPECIALNETS} $text "" text
set copy [file rootname $::env(PICTURE_PNG)]_cells.def
set out [open $copy w]
puts -nonewline $out $text
close $out

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $view_dir/$master.lef }
read_def $copy
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -resolution $resolution $::env(PICTURE_PNG)
file delete $copy
