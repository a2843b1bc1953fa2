# One endpoint's hold path on a final layout, under global routes and under extracted wires
#
# Reads the final design in func mode at one corner, with the constraints
# read before any wire is estimated (as flow/hold_correlation.tcl reads them),
# and reports the worst hold path into ENDPOINT with both clock paths
# expanded, first on the global routes (the route stage's parasitics) and then
# on the extracted wires (the ECO stage's). The layout is not changed.

source flow/libraries.tcl
source tools/extraction.tcl
set_thread_count 3
set eco_dir $::env(ECO_DIR)
if {$corner ni {SS FF}} { error "hold path: CORNER $corner is not SS or FF" }
if {![file readable $eco_dir/final.odb]} { error "hold path: no $eco_dir/final.odb" }
read_db $eco_dir/final.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set endpoint [get_pins $::env(ENDPOINT)]
if {[llength $endpoint] != 1} { error "hold path: ENDPOINT $::env(ENDPOINT) names no single pin" }

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 $low_layer_adjustment
set_global_routing_layer_adjustment M4-M7 $high_layer_adjustment
global_route -congestion_iterations 100
estimate_parasitics -global_routing
puts "hold path: global routes at $corner"
report_checks -path_delay min -to $endpoint -format full_clock_expanded -fields {cap slew} -digits 2

extract_for_timing $platform_dir/rcx_patterns.rules
puts "hold path: extracted wires at $corner"
report_checks -path_delay min -to $endpoint -format full_clock_expanded -fields {cap slew} -digits 2
