# FLOAT16 NaN quieting on spare cells

source flow/scenes.tcl
source tools/extraction.tcl
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir/reports

# Read the base layout in every mode at both corners
read_db $::env(BASE_DIR)/final.odb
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $platform_dir/rcx_patterns.rules

# Name the rotator and converter registers of one lane
proc rotator_register {lane name} {
    return "g_lane_back\\\[$lane\\\].u_rotator.$name\$_DFF_P_"
}
proc payload_register {lane bit} {
    return "g_lane_back\\\[$lane\\\].u_convert.stage_payload\\\[$bit\\\]\$_DFF_P_"
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "nan eco: no instance $name" }
    return $inst
}
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Report the changed endpoints' slack at both corners
proc endpoint_slack {label} {
    set output [open $::results_dir/reports/endpoints_$label.tsv w]
    puts $output "endpoint\tsetup_SS_ps\thold_SS_ps\tsetup_FF_ps\thold_FF_ps"
    foreach lane {0 1} {
        foreach component {0 1 2 3} {
            set register [payload_register $lane [expr {32 * $component + 22}]]
            set pin [get_pins $register/D]
            set row [list [string map {\\ {}} $register]]
            foreach scene {func_slow func_fast} {
                foreach limit {max min} {
                    set paths [find_timing_paths -to $pin -path_delay $limit -scene $scene]
                    lappend row [format %.1f [get_property [lindex $paths 0] slack]]
                }
            }
            puts $output [join [list [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 4]] \t]
            puts "nan eco: $label [join $row { }]"
        }
    }
    close $output
}
extract_for_timing $rules
endpoint_slack base
puts [format "nan eco: base setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# List the gates of the change
# Leaves are the rotator registers' QN nets, so a leaf is the inverted bit.
# Per lane: q is lane_valid and FLOAT16 and not FLOAT32. Per component: p is q,
# present and exponent 31; f07 is fraction bits 7:0 nonzero; nx is not
# (p and fraction nonzero); d = old or (p and fraction nonzero).
set gates {}
foreach lane {0 1} {
    lappend gates [list $lane lane both NOR2x1 [list A ~rot_lane_valid B "~rot_format\\\[8\\\]"]]
    lappend gates [list $lane lane nq NAND2x1 [list A both B "~rot_format\\\[9\\\]"]]
    lappend gates [list $lane lane q INVx1 {A nq}]
    foreach component {0 1 2 3} {
        set base [expr {16 * $component}]
        set exponent [lmap bit {10 11 12 13 14} { format "~rot_bytes\\\[%d\\\]" [expr {$base + $bit}] }]
        set fraction [lmap bit {0 1 2 3 4 5 6 7 8} { format "~rot_bytes\\\[%d\\\]" [expr {$base + $bit}] }]
        lappend gates [list $lane $component e01 NOR2x1 [list A [lindex $exponent 0] B [lindex $exponent 1]]]
        lappend gates [list $lane $component e23 NOR2x1 [list A [lindex $exponent 2] B [lindex $exponent 3]]]
        lappend gates [list $lane $component e4p NOR2x1 [list A [lindex $exponent 4] B "~rot_present\\\[$component\\\]"]]
        lappend gates [list $lane $component ne03 NAND2x1 {A e01 B e23}]
        lappend gates [list $lane $component ne4pq NAND2x1 {A e4p B q}]
        lappend gates [list $lane $component p NOR2x1 {A ne03 B ne4pq}]
        lappend gates [list $lane $component f01 NAND2x1 [list A [lindex $fraction 0] B [lindex $fraction 1]]]
        lappend gates [list $lane $component f23 NAND2x1 [list A [lindex $fraction 2] B [lindex $fraction 3]]]
        lappend gates [list $lane $component f45 NAND2x1 [list A [lindex $fraction 4] B [lindex $fraction 5]]]
        lappend gates [list $lane $component f67 NAND2x1 [list A [lindex $fraction 6] B [lindex $fraction 7]]]
        lappend gates [list $lane $component z03 NOR2x1 {A f01 B f23}]
        lappend gates [list $lane $component z47 NOR2x1 {A f45 B f67}]
        lappend gates [list $lane $component f07 NAND2x1 {A z03 B z47}]
        lappend gates [list $lane $component f8 INVx1 [list A [lindex $fraction 8]]]
        lappend gates [list $lane $component nx AOI22x1 {A1 p A2 f07 B1 p B2 f8}]
        lappend gates [list $lane $component nold INVx1 {A old}]
        lappend gates [list $lane $component d NAND2x1 {A nold B nx}]
    }
}

# Find the spares of each kind
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict lappend free [[$inst getMaster] getName] $inst
}

# Place each gate's point among the registers it serves
proc gate_point {lane component inputs} {
    set points {}
    foreach {pin signal} $inputs {
        if {[string index $signal 0] eq "~"} {
            lappend points [centre_of [find_inst [rotator_register $lane [string range $signal 1 end]]]]
        }
    }
    if {$component ne "lane"} {
        set register [find_inst [payload_register $lane [expr {32 * $component + 22}]]]
        if {![llength $points]} { lappend points [centre_of $register] }
    } else {
        if {![llength $points]} { lappend points [centre_of [find_inst [rotator_register $lane rot_lane_valid]]] }
    }
    set x 0
    set y 0
    foreach point $points {
        lassign $point px py
        incr x $px
        incr y $py
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Pair the gates of each cell with its spares, the closest pair first
# Taking the gates one by one in list order left the last component of a lane
# without a near AOI22, which an earlier gate had taken from its group.
set chosen {}
set pairs {}
foreach gate $gates {
    lassign $gate lane component name cell inputs
    lassign [gate_point $lane $component $inputs] x y
    set master ${cell}_ASAP7_75t_R
    if {![dict exists $free $master]} { error "nan eco: no spare $master" }
    foreach inst [dict get $free $master] {
        lassign [centre_of $inst] sx sy
        lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $gate $inst]
    }
}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance gate inst
    if {[dict exists $chosen $gate] || [dict exists $taken [$inst getName]]} continue
    dict set chosen $gate [list $inst $distance]
    dict set taken [$inst getName] 1
}
foreach gate $gates {
    if {![dict exists $chosen $gate]} { error "nan eco: no free spare for [lrange $gate 0 3]" }
}

# Note every net whose pins change, and those that lose a pin
set touched {}
set stripped {}
proc touch {net {lost 0}} {
    if {$net eq "NULL"} return
    if {[$net getName] ni $::touched} { lappend ::touched [$net getName] }
    if {$lost && [$net getName] ni $::stripped} { lappend ::stripped [$net getName] }
}

# Connect each gate to a spare
set mapping [open $results_dir/spare_map.tsv w]
puts $mapping "# Spares used by the FLOAT16 NaN ECO, written by flow/nan_eco.tcl"
puts $mapping "gate\tspare\tcell\tinputs\toutput\tdistance_um"
foreach gate $gates {
    lassign $gate lane component name cell inputs
    set prefix [expr {$component eq "lane" ? "nan_eco_${lane}" : "nan_eco_${lane}_${component}"}]
    set master ${cell}_ASAP7_75t_R
    lassign [dict get $chosen $gate] spare distance
    $spare setDoNotTouch 0
    set joined {}
    foreach {pin signal} $inputs {
        if {[string index $signal 0] eq "~"} {
            set net [[[find_inst [rotator_register $lane [string range $signal 1 end]]] findITerm QN] getNet]
        } elseif {$signal eq "old"} {
            set register [find_inst [payload_register $lane [expr {32 * $component + 22}]]]
            set net [[$register findITerm D] getNet]
        } elseif {$signal in {both nq q}} {
            set net [$block findNet nan_eco_${lane}_$signal]
        } else {
            set net [$block findNet ${prefix}_$signal]
        }
        if {$net eq "NULL"} { error "nan eco: no net for $signal of $name" }
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        touch $tie 1
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        touch $net
        lappend joined "$pin=[$net getName]"
    }
    set output [odb::dbNet_create $block ${prefix}_$name]
    [$spare findITerm Y] connect $output
    touch $output

    # Move the register's data pin to the new next state
    if {$name eq "d"} {
        set data [[find_inst [payload_register $lane [expr {32 * $component + 22}]]] findITerm D]
        touch [$data getNet] 1
        $data disconnect
        $data connect $output
    }
    puts $mapping [join [list ${prefix}_$name [$spare getName] $master [join $joined { }] [$output getName] \
        [format %.2f [expr {double($distance) / $dbu}]]] \t]
}
close $mapping
puts "nan eco: [llength $gates] gates on spares, [llength $touched] nets touched, [llength $stripped] of them lose a pin"

# Keep repair off the tie nets again
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# Write the netlist before routing, for an early proof
write_verilog $results_dir/connected.v

# Route the touched nets again
# Only a net that lost a pin loses its wires, which would short to the pin
# that moved. A net that only gains a pin keeps its wires, and the router adds
# the branch, so the upper layers keep their shapes.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach name $stripped {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set drc_report $results_dir/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set input [open $drc_report r]
set violations [regexp -all {violation type:} [read $input]]
close $input
puts "nan eco: $violations router violations left"
set antennas [check_antennas -report_file $results_dir/reports/antenna.rpt]
puts "nan eco: $antennas antenna violations"

# Save the changed layout
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# Time the changed layout
extract_for_timing $rules
endpoint_slack eco
foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "nan eco: %-16s setup WNS %8.1f ps, hold WNS %8.1f ps" $name \
        [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}
report_checks -path_delay min -group_path_count 20 > $results_dir/reports/eco_hold.txt
report_checks -path_delay max -group_path_count 20 > $results_dir/reports/eco_setup.txt
puts "nan eco: changed layout in $results_dir/final.odb"
