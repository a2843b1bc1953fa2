# Hand-off netlist and parasitics

source flow/libraries.tcl
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

# Read the final design
read_db $::env(ECO_DIR)/final.odb

# Write the netlist and the extracted parasitics
# Every timing view is written from this SPEF, so the views and the
# parasitics that you receive agree.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_verilog $results_dir/vaf.v
write_spef $results_dir/vaf.spef
puts "views: netlist and SPEF in $results_dir"

# Write the layout tool's own abstract of the bounding box
# It is no hand-off view. It blocks the notch and covers the pins there, and
# the abstract check must fail on it.
write_abstract_lef -bloat_occupied_layers $results_dir/box_abstract.lef
