source flow/open.tcl
read_db $results/3_pdn.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# serial inputs stay tied low until the chains are stitched
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# each flop's QN keeps its polarity in the scan flop of the same drive
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} $master -> function vt]} continue
    if {![dict exists $scan_flop_map $function]} {
        if {[string match DFF* $function] || [string match SDF* $function] || [string match DHL* $function]} { lappend left "[$inst getName] ($master)" }
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $function]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}
puts "scan flops: $swapped"
if {[llength $left]} {
    error "flip-flops without a scan twin: [join $left {, }]"
}

global_connect
report_design_area
write_db $results/4_scan_swap.odb
write_def $results/4_scan_swap.def
