# Hand-off parasitics in the timer

# Read the SPEF that is handed off
read_spef $results_dir/vaf.spef

# Stop unless every driver with a load has its wires
# Only the unused outputs of adders and similar cells, and the open outputs of
# spare cells, which have no net at all, may be left without.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "views: FAIL, $name drives a load and has no parasitics"
        exit 1
    }
    incr unloaded
}
puts "views: parasitics on every loaded net, $unloaded unloaded outputs without"
