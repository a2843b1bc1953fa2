# VAF clock trees

source flow/scenes.tcl
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir/reports

# Read the placement in every mode at both corners
read_db $::env(PLACE_DIR)/placed.odb
read_modes
define_scenes
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
source flow/dont_use.tcl
bar_cells

# Raise the setup repair's effort where the grade asks for it
if {$setup_effort eq "high"} {
    raise_setup_effort
}

# Estimate clock wires as M5, where the tree is routed
# The platform's clock wire is about 2.7 times as resistive as M5.
set_wire_rc -clock -layer M5

# Take the register files' clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked well
# before the flip-flops. Their pins are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] register file clock pins taken off the clock"

# Build the trees of clk and hclk, gated branches included
puts "cts: building the clock trees"
set_cts_config -apply_ndr root_only
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -max_skew $clock_skew -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Hang each register file on the register tree through a buffer of its own
# The buffer copies the leaf buffer nearest to the macro's clock pins and
# shares its input, so the macro is clocked with the flip-flops of that leaf
# while its 50 fF of clock pins stay off the leaf. Leaves are found by walking
# down from the pins' original net through the tree's buffers only.
proc tree_leaf_buffers {net} {
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend pending $output
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { lappend buffers $inst; break }
            }
        }
    }
    return $buffers
}
set macro_pins {}
foreach item $macro_clock_pins {
    lassign $item iterm net_name
    dict lappend macro_pins [[$iterm getInst] getName] $item
}
set leaves_of {}
set index 0
dict for {macro items} $macro_pins {
    set net_name [lindex $items 0 1]
    if {![dict exists $leaves_of $net_name]} {
        dict set leaves_of $net_name [tree_leaf_buffers [$block findNet $net_name]]
    }
    set pin_box [[lindex $items 0 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set nearest_distance 1e30
    foreach leaf [dict get $leaves_of $net_name] {
        lassign [[$leaf findITerm Y] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} { set nearest $leaf; set nearest_distance $distance }
    }
    if {$nearest eq ""} {
        error "cts: no leaf buffer of $net_name for $macro"
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach item $items { [lindex $item 0] connect $net }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s beside leaf %s, %.1f um away" $macro [$buffer getName] \
        [$nearest getName] [expr {$nearest_distance / 1000.0}]]
    incr index
}

# Restitch the scan chains along the tree's leaves
source flow/scan_restitch.tcl

# Legalize the tree's cells
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that port budgets follow the built tree
puts "cts: constraints read again against the mean clock arrival"
set ::clock_tree_built 1
read_modes
foreach mode {func mbist scan_shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_clock_latency > $results_dir/reports/cts_latency.txt
report_clock_skew > $results_dir/reports/cts_skew.txt
puts [format "cts: before repair, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair slew and load, then setup at the slow corner
# Hold waits for the global routes: on the placement's estimates the tree's
# wires and the signal routes are too far from the sign-off's for a hold
# figure to stand (runs/hold_recovery.rst).
puts "cts: design repair"
repair_design
puts "cts: setup repair"
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree
estimate_parasitics -placement
set worst_setup [sta::worst_slack -max]
set total_setup [sta::total_negative_slack -max]
set worst_hold [sta::worst_slack -min]
set total_hold [sta::total_negative_slack -min]
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    $worst_setup $total_setup $worst_hold $total_hold]
report_clock_latency > $results_dir/reports/cts_latency_repaired.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/reports/cts_electrical.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $results_dir/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $results_dir/reports/cts_hold.txt

# Check the port registers against the mean clock arrival
source flow/port_registers.tcl

# Save the clock trees
write_db $results_dir/cts.odb
write_def $results_dir/cts.def
puts "cts: written to $results_dir/cts.odb"
