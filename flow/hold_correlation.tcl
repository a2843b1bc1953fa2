# Hold slack of every endpoint of a final layout under each stage's parasitics
#
# The layout is timed as the clock tree stage sees it (placement estimates,
# clock wires as M5), as the route stage sees it (global routes) and as the
# ECO stage sees it (extracted wires), at one corner, in every mode. The
# figures go to RESULTS_DIR/CORNER.tsv, one line an endpoint with its worst
# hold slack over the modes under each of the three; checks/hold_correlation.py
# compares them with a sign-off run's. The layout is not changed.

source flow/libraries.tcl
source tools/extraction.tcl
set_thread_count 3
set eco_dir $::env(ECO_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir
if {$corner ni {SS FF}} { error "hold correlation: CORNER $corner is not SS or FF" }
if {![file readable $eco_dir/final.odb]} { error "hold correlation: no $eco_dir/final.odb" }

# Read the final design in every mode at this corner, clocks propagated
read_db $eco_dir/final.odb
set ::clock_tree_built 1
foreach mode {func mbist scan_shift} {
    read_sdc -mode $mode $constraints_dir/$mode.sdc
}
foreach mode {func mbist scan_shift} {
    define_scene $mode -mode $mode -liberty $liberty_files
}
foreach mode {func mbist scan_shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Endpoints: register and macro data pins and output ports
set endpoints [concat [all_registers -data_pins] [all_outputs]]
set names {}
foreach pin $endpoints {
    lappend names [string map {\\ {}} [get_full_name $pin]]
}
puts "hold correlation: [llength $endpoints] endpoints at $corner"

# Worst hold slack over the modes of every endpoint, in ps
proc endpoint_slacks {endpoints} {
    lmap pin $endpoints {
        set slack [get_property $pin slack_min]
        expr {$slack eq "" || abs($slack) > 1e6 ? "" : [format %.3f $slack]}
    }
}

puts "hold correlation: placement estimates"
estimate_parasitics -placement
set placement [endpoint_slacks $endpoints]
puts [format "hold correlation: placement hold WNS %.2f ps" [sta::worst_slack -min]]

puts "hold correlation: global routes"
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 $low_layer_adjustment
set_global_routing_layer_adjustment M4-M7 $high_layer_adjustment
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set global [endpoint_slacks $endpoints]
puts [format "hold correlation: global-route hold WNS %.2f ps" [sta::worst_slack -min]]

puts "hold correlation: extracted wires"
extract_for_timing $platform_dir/rcx_patterns.rules
set extracted [endpoint_slacks $endpoints]
puts [format "hold correlation: extracted hold WNS %.2f ps" [sta::worst_slack -min]]

set output [open $results_dir/$corner.tsv w]
puts $output "endpoint\tplacement_ps\tglobal_route_ps\textracted_ps"
foreach name $names a $placement b $global c $extracted {
    puts $output "$name\t$a\t$b\t$c"
}
close $output
puts "hold correlation: written $results_dir/$corner.tsv"
