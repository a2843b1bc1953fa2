# Hold repair to a margin, padding only the endpoints under it
#
# laypnr's repair_timing -hold also pads endpoints that already meet the
# margin, unless -hold_missed_only is given: in run hold-C that padding put
# 530 buffers into the ECO after a routed hold WNS of +3.1 ps, above that
# run's 3 ps margin. The layout scripts call this procedure and stay with
# OpenROAD's commands. In OpenROAD, repair_timing -hold has no such option.
proc repair_hold_below_margin {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}


# Setup repair on the global routes, changing the cells of failing paths alone
#
# Without -few_cells, laypnr sizes every cell for slack and area before
# detailed routing: on release 1.2's first base with spares it resized 5,083
# cells at a global-route WNS above the margin. The layout scripts call this
# procedure and stay with OpenROAD's commands, whose repair_timing -setup has
# no such option.
proc repair_setup_failing_only {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}
