# Runs in OpenROAD, which sign-off extracts with: the kit's rules at one corner, and the kit's contact
# resistances, which its technology LEF leaves out.
source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $view_dir/$master.lef }
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $contact_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $::env(EXTRACT_RC)
extract_parasitics -ext_model_file [rc_rules $::env(EXTRACT_RC)]
write_spef $::env(EXTRACT_SPEF)
