# hold repair; a tool set may refine it in its hooks
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
