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

# M6: dense over the register file rows and the drain band above the staging row, sparse elsewhere
# a band's straps run unbroken from edge to edge across channels and macros, because M7 runs upright and
# only M6 carries a row's current sideways from the bumps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_high [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set bands {}
foreach pattern [list $list_pattern $staging_pattern] strap [list $list_m6_strap $staging_m6_strap] {
    set low inf
    set high -inf
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master || ![string match $pattern [$inst getName]]} continue
        set low [expr {min($low, [[$inst getBBox] yMin] / double($dbu))}]
        set high [expr {max($high, [[$inst getBBox] yMax] / double($dbu))}]
    }
    if {$low == inf} { error "no register file matches $pattern" }
    lappend bands [list $low $high {*}$strap]
}
lappend bands [list [expr {$high + 0.8}] $core_high {*}$drain_m6_strap]

set position [expr {$core_low + 0.5}]
lassign $m6_strap sparse_width sparse_pitch
foreach band $bands {
    lassign $band low high width pitch
    set count [expr {int(floor(($low - 3.0 - $position) / $sparse_pitch)) + 1}]
    if {$count > 0} {
        add_pdn_stripe -grid core -layer M6 -width $sparse_width -pitch $sparse_pitch -offset [expr {$position - $core_low}] \
            -spacing 0.096 -number_of_straps $count
    }
    set first [expr {$low + 0.1}]
    set count [expr {int(($high - 0.3 - $width - $first) / $pitch) + 1}]
    add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset [expr {$first - $core_low}] -spacing 0.096 \
        -number_of_straps $count
    set position [expr {max($first + ($count - 1) * $pitch + $sparse_pitch, $high + 3.0)}]
}

add_pdn_stripe -grid core -layer M7 -width [lindex $m7_strap 0] -pitch [lindex $m7_strap 1] -offset 1.0 -spacing 0.096
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# register files: dense M5 over their 45 M4 rails a net, up to the core's M6
foreach {orient offset} $macro_m5_offsets {
    define_pdn_grid -name macros_$orient -voltage_domains CORE -macro -cells $macro_master -orient $orient \
        -halo [lrepeat 4 $macro_grid_halo]
    add_pdn_stripe -grid macros_$orient -layer M5 -width [lindex $macro_m5_strap 0] -pitch [lindex $macro_m5_strap 1] \
        -offset $offset -spacing 0.072
    add_pdn_connect -grid macros_$orient -layers {M4 M5}
    add_pdn_connect -grid macros_$orient -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
