# Setup repair effort of a grade
#
# laypnr's setup repair stops early once it takes the target to be out of
# reach (RSZ-9960), and stops sizing where 1% of the period would cost more
# than 1.6% of area (RSZ-9933). At 833 ps the trial placement stopped so at
# -112 ps with 194 ends missing. This procedure asks for more rounds, prices
# area at a fifth of the default, and goes on to close the ends within reach.
# The layout scripts call it and stay with OpenROAD's commands.
proc raise_setup_effort {} {
    set_opt_config -effort high -area_per_period 20 -close_reachable 1
}
