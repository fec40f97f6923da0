# the router's hold repair aims past the margin and pads ends that already meet it, unless told not to;
# one ECO round on the same layout took 1,620 delay cells that way and 381 without
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_beyond 0 -hold_missed_only
}
