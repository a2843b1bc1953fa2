# VAF routing

source flow/scenes.tcl
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir/reports

# Read the clock trees in every mode at both corners
read_db $::env(CTS_DIR)/cts.odb
set ::clock_tree_built 1
read_modes
define_scenes
foreach mode {func mbist scan_shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
source flow/dont_use.tcl
bar_cells

# Raise the setup repair's effort where the grade asks for it
if {$setup_effort eq "high"} {
    raise_setup_effort
}

# Keep signals on M2 to M7, M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 $low_layer_adjustment
set_global_routing_layer_adjustment M4-M7 $high_layer_adjustment

# Route globally, refusing any overflow
puts "route: global route"
global_route -congestion_report_file $results_dir/reports/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing

# Read the constraints again on the global routes, so that the port budgets'
# reference register is chosen on wires, as the sign-off chooses it
read_modes
foreach mode {func mbist scan_shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -global_routing
puts [format "route: global route setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair timing on the global routes, hold first
# The setup repair also mends the hold misses that it finds, to no margin and
# with about three buffers an endpoint: on release 1.2's first base with spares
# it padded 514 fill_data endpoints so, 1,634 buffers in all. Hold repaired to
# the margin beforehand leaves it none, and a second round mends what the
# setup repair breaks.
puts "route: timing repair on global routes"
repair_design
repair_hold $route_hold_margin
repair_setup_failing_only $setup_margin
repair_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "route: repaired setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Check antennas on the global routes
# The kit's technology LEF has no antenna rules, so this count is expected to be 0.
set antennas [check_antennas -report_file $results_dir/reports/antenna_global.rpt]
puts "route: $antennas antenna violations on global routes"

# Fill the rows with decaps, then fillers, before detailed routing
# Decaps placed after routing can break spacing to the wires.
puts "route: decap and filler cells"
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
puts "route: detailed route"
set drc_report $results_dir/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

# Count the violations left in the router's report
set input [open $drc_report r]
set violations [regexp -all {violation type:} [read $input]]
close $input
puts "route: $violations router violations left"
set antennas [check_antennas -report_file $results_dir/reports/antenna.rpt]
puts "route: $antennas antenna violations"

# Save the routed design before extraction
write_db $results_dir/routed.odb
write_def $results_dir/routed.def
puts "route: written to $results_dir/routed.odb"
