source flow/open_corners.tcl
read_db $::env(PATHS_DB)
source flow/design.tcl
foreach corner $corners { read_spef -corner $corner $::env(PATHS_SPEF) }
source flow/timing.tcl
foreach corner $corners { read_spef -corner $corner $::env(PATHS_SPEF) }

proc slack_of {paths} {
    if {![llength $paths]} { return "none" }
    return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}

# the worst path into and out of each register whose next state the patch changes, and from each register
# that the patch reads, at the slow corner for setup and the fast one for hold
set changed {state[0]$_SDFFE_PP0P_ state[1]$_SDFFE_PP0P_ request$_SDFFE_PP0P_}
set read {phase_valid$_DFFE_PP_ state[0]$_SDFFE_PP0P_ state[1]$_SDFFE_PP0P_ state[2]$_SDFFE_PP0P_
          request$_SDFFE_PP0P_}
for {set bit 0} {$bit < 6} {incr bit} { lappend read "phase_address\[$bit\]\$_DFFE_PP_" }

set report [open $::env(PATHS_REPORT) a]
foreach {corner kind} {slow max fast min} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    foreach name $changed {
        set paths [find_timing_paths -path_delay $kind -scenes $corner -to [get_pins u_ahb_slave.$name/D]]
        puts $report [format "%-7s %-4s %-5s into %-20s %10s" $::env(PATHS_STAGE) $corner $check \
            [regsub {\$.*} $name {}] [slack_of $paths]]
    }
    foreach name $read {
        set paths [find_timing_paths -path_delay $kind -scenes $corner -from [get_cells u_ahb_slave.$name]]
        puts $report [format "%-7s %-4s %-5s from %-20s %10s" $::env(PATHS_STAGE) $corner $check \
            [regsub {\$.*} $name {}] [slack_of $paths]]
    }
}
close $report
