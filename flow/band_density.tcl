source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(BAND_DEF)

# cell area over free row area in the drain band (above the staging row) and in the rest of the core;
# taps, fill and decap count as free, since placement may use their room
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set staging_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $staging_pattern [$inst getName]]} {
        set staging_top [expr {max($staging_top, [[$inst getBBox] yMax])}]
    }
}
if {!$staging_top} { error "no staging macro in $::env(BAND_DEF)" }

proc row_area {low high} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            set area [expr {$area + double([$box dx]) * [$box dy]}]
        }
    }
    return $area
}

set band_cells 0.0
set rest_cells 0.0
set fixed_in_band 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set physical [expr {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
                        || [string match DECAP* [$master getName]]}]
    if {[$box yMin] >= $staging_top} {
        if {$physical} {
            if {[string match TAPCELL* [$master getName]]} { set fixed_in_band [expr {$fixed_in_band + $area}] }
        } else {
            set band_cells [expr {$band_cells + $area}]
        }
    } elseif {!$physical} {
        set rest_cells [expr {$rest_cells + $area}]
    }
}
set band_rows [expr {[row_area $staging_top [$core yMax]] - $fixed_in_band}]
puts [format "drain band: %.2f um high, cells %.1f um2 over %.1f um2 of free rows: %.1f%%" \
    [expr {([$core yMax] - $staging_top) / $dbu}] [expr {$band_cells / $dbu / $dbu}] \
    [expr {$band_rows / $dbu / $dbu}] [expr {100 * $band_cells / $band_rows}]]
puts [format "rest of the core: cells %.1f um2" [expr {$rest_cells / $dbu / $dbu}]]
