# Hand-off constraints of one mode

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

# Write them out as plain commands and numbers
if {[info exists ::env(WRITE_SDC)]} {
    write_sdc -no_timestamp -digits 3 $::env(WRITE_SDC)
    puts "views: $mode constraints in $::env(WRITE_SDC)"
}
