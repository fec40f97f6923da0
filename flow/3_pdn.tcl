source flow/open.tcl
read_db $results/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid; the block's supply pins are its M7 straps, close enough that each register file, 8.36 um
# wide, lies under both nets
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $m5_strap 0] -pitch [lindex $m5_strap 1] -offset 0.3 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width [lindex $m6_strap 0] -pitch [lindex $m6_strap 1] -offset 0.5 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width [lindex $m7_strap 0] -pitch [lindex $m7_strap 1] -offset 1.0 -spacing 0.096
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# register files: their M4 rails get dense M5 and M6 straps of their own
# a halo keeps the core straps' via arrays clear of the macro grid's where an M7 strap crosses a macro edge
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width [lindex $macro_m5_strap 0] -pitch [lindex $macro_m5_strap 1] -offset 0.5 -spacing 0.072
add_pdn_stripe -grid macros -layer M6 -width [lindex $macro_m6_strap 0] -pitch [lindex $macro_m6_strap 1] -offset 0.5 -spacing 0.096
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
