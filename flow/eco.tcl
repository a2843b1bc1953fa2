# VAF timing ECO

source flow/scenes.tcl
source tools/extraction.tcl
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir/reports

# Read the routed design in every mode at both corners
read_db $::env(ROUTE_DIR)/routed.odb
set ::clock_tree_built 1
read_modes
define_scenes
foreach mode {func mbist scan_shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/dont_use.tcl
bar_cells

# Raise the setup repair's effort where the grade asks for it
if {$setup_effort eq "high"} {
    raise_setup_effort
}
set block [ord::get_db_block]

# Count the router violations of a database before it is extracted
# Extraction drops the router's patches, so every count and every write of the
# database comes ahead of it.
proc router_violations {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    set input [open $report r]
    set count [regexp -all {violation type:} [read $input]]
    close $input
    return $count
}
set violations [router_violations $results_dir/reports/routed_drc.rpt]
puts "eco: $violations router violations on the routed design"

# Time the routed wires as extracted
set rules $platform_dir/rcx_patterns.rules
extract_for_timing $rules
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts [format "eco: routed setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d slew and %d load violations" \
    $worst_setup [sta::total_negative_slack -max] $worst_hold [sta::total_negative_slack -min] $slew_violations $cap_violations]

# Repair what misses and route again, or keep the routed design
# Fillers come out so that new and resized cells find room, and go back before
# routing. The router goes on from the wires it finds, so its violations get
# another round too.
if {$worst_setup < 0 || $worst_hold < 0 || $slew_violations + $cap_violations + $violations > 0} {
    puts "eco: repairing on extracted parasitics"
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_hold $eco_hold_margin
    detailed_placement
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -verbose 1
    set violations [router_violations $results_dir/reports/final_drc.rpt]

    # Route the nets that still have violations once more from scratch
    # M5 is blocked over their register-file pins meanwhile. A via dropped onto
    # such a 24 nm pin gets a minimum-area patch on M4 that reaches into the
    # macro and breaks spacing to its own VDD strap; a wire from the channel
    # side needs no patch.
    if {$violations > 0} {
        set input [open $results_dir/reports/final_drc.rpt r]
        set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $input]]]
        close $input
        set m5 [[ord::get_db_tech] findLayer M5]
        set blockages {}
        set rerouted 0
        foreach name $names {
            set net [$block findNet [string range $name 4 end]]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![[[$iterm getInst] getMaster] isBlock]} continue
                set pin [$iterm getBBox]
                lappend blockages [odb::dbObstruction_create $block $m5 \
                    [expr {[$pin xMin] - 60}] [expr {[$pin yMin] - 60}] [expr {[$pin xMax] + 60}] [expr {[$pin yMax] + 60}]]
            }
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
        puts "eco: $rerouted nets with violations routed again, M5 blocked over [llength $blockages] macro pins"
        detailed_route -droute_end_iter $route_iterations -verbose 1
        foreach blockage $blockages {
            odb::dbObstruction_destroy $blockage
        }
        set violations [router_violations $results_dir/reports/final_drc.rpt]
    }
    write_db $results_dir/final.odb
    write_def $results_dir/final.def
    extract_for_timing $rules
} else {
    puts "eco: nothing to repair"
    file copy -force $results_dir/reports/routed_drc.rpt $results_dir/reports/final_drc.rpt
    file copy -force $::env(ROUTE_DIR)/routed.odb $results_dir/final.odb
    file copy -force $::env(ROUTE_DIR)/routed.def $results_dir/final.def
}
write_verilog $results_dir/final.v

# Report the final design
set antennas [check_antennas -report_file $results_dir/reports/antenna.rpt]
check_placement -verbose
puts "eco: $violations router violations, $antennas antenna violations"
puts [format "eco: final setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $results_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $results_dir/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/reports/final_electrical.txt
report_clock_skew > $results_dir/reports/final_skew.txt
foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "eco: %-16s setup WNS %8.1f ps, hold WNS %8.1f ps" $name \
        [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}

# Check the port registers against the mean clock arrival
source flow/port_registers.tcl

puts "eco: final design in $results_dir/final.odb"
