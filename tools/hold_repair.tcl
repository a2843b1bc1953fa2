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
