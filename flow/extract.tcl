source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(EXTRACT_DEF)

# cut resistances as the kit states them in its rc script, where they are in kilo-ohms; the technology
# LEF has none, and the extraction would otherwise take the vias as shorts
set rc [open $rc_file]
foreach line [split [read $rc] \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilo_ohms]} continue
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer ne "NULL"} { $layer setResistance [expr {$kilo_ohms * 1000.0}] }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
