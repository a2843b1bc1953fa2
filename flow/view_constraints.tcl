# Timing of one mode under the project's or the hand-off constraints, at one corner

source flow/libraries.tcl
set results_dir $::env(RESULTS_DIR)
set mode $::env(MODE)

# Read the final design and the hand-off parasitics, at this corner alone
read_db $::env(ECO_DIR)/final.odb
source flow/view_parasitics.tcl

# Read the constraints and report the worst slack
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts [format "views timing: %s %s %s constraints setup %.2f ps hold %.2f ps" \
    $mode $corner $::env(LABEL) [sta::worst_slack -max] [sta::worst_slack -min]]
