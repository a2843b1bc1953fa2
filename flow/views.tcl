# Hand-off timing model of one mode and corner

source flow/libraries.tcl
set results_dir $::env(RESULTS_DIR)
set mode $::env(MODE)
set library $::env(LIBRARY)

# Read the final design and the hand-off parasitics, at this corner alone
read_db $::env(ECO_DIR)/final.odb
source flow/view_parasitics.tcl

# Read the mode's constraints without the input driving cells
# The model's arcs then start at the ports, and the driver of the top counts once.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name $library -cell_name vaf $results_dir/$library.lib
puts "views: timing model of $mode at $corner in $results_dir/$library.lib"
