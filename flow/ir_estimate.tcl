# Early static drop estimate

source flow/libraries.tcl
set results_dir $::env(RESULTS_DIR)

# Read the placement in the functional mode
read_db $results_dir/placed.odb
read_sdc $constraints_dir/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Give M8 and M9 the resistance of the extraction rules, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Drive the ports as the peak workload does
# Fills bring random data every cycle. An index arrives every fourth cycle,
# since two attributes a cycle serve one 8-attribute vertex in four.
set_power_activity -input_ports [get_ports fill_*] -activity 0.5 -duty 0.5
set_power_activity -input_ports [get_ports idx_*] -activity 0.125 -duty 0.5

# Count each macro at its fixed figure
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 }
        fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.0e-3 }
    }
}
report_power > $results_dir/ir_power.txt

# Solve each rail fed only at the bumps over the L
set limit_mv [expr {0.024 * $supply_volts * 1000.0}]
set summary [open $results_dir/ir_estimate.txt w]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    analyze_power_grid -net $net -vsrc $::env(FLOORPLAN_DIR)/sources_$net.txt \
        -voltage_file $results_dir/ir_$net.csv
    set worst 0.0
    set input [open $results_dir/ir_$net.csv r]
    gets $input
    while {[gets $input line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $input
    set text [format "ir estimate: %s worst static drop %.2f mV, %.2f%% of %.2f V, limit %.1f mV" \
        $net [expr {1000.0 * $worst}] [expr {100.0 * $worst / $supply_volts}] $supply_volts $limit_mv]
    puts $text
    puts $summary $text
}
close $summary
