# Hand-off views of one corner

source flow/libraries.tcl
set results_dir $::env(RESULTS_DIR)
set mode $::env(MODE)
file mkdir $results_dir

# Read the final design under one mode's constraints, at this corner alone
# The constraints come from a copy without the input driving cells, so the
# model's arcs start at the ports and the chain's own driver counts once.
read_db $::env(ECO_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write the timing model of the corner
write_timing_model -library_name vaf_$corner -cell_name vaf $results_dir/vaf_$corner.lib
puts "views: timing model of $mode at $corner in $results_dir/vaf_$corner.lib"

# Write the abstract, netlist, parasitics and constraints once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/vaf.lef
    write_verilog $results_dir/vaf.v
    write_spef $results_dir/vaf.spef
    puts "views: LEF, netlist and SPEF in $results_dir"
}
