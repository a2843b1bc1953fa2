# Setup paths by class

source flow/libraries.tcl
set database $::env(DATABASE)
set mode $::env(MODE)
set results_dir $::env(RESULTS_DIR)
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
file mkdir $results_dir

# Read the design under the mode's constraints
puts "path classes: reading $database in $mode"
read_db $database
if {[info exists ::env(PROPAGATED)]} {
    set ::clock_tree_built 1
}
read_sdc $constraints_dir/$mode.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(PROPAGATED)]} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Name the unit of a pin: a port's interface, a register file, or the first level of its hierarchy
# Lane indices are folded, so that both lanes of a unit form one class.
proc pin_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regexp {^([a-z]+)_} $name -> prefix
        return "port $prefix"
    }
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set cell [get_cells $instance]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match fakeregfile* [get_property $cell ref_name]]} {
        return "register file [get_property $cell ref_name]"
    }
    set levels [split $instance .]
    set unit [lindex $levels 0]
    if {[string match g_* $unit] && [llength $levels] > 2} {
        append unit .[lindex $levels 1]
    }
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    return $unit
}

# Group the worst path of each endpoint under the limit by start and end unit
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit]
puts "path classes: [llength $ends] endpoints with setup slack under $slack_limit ps"
set classes {}
foreach end $ends {
    set slack [get_property $end slack]
    set key [list [pin_unit [get_property $end startpoint]] [pin_unit [get_property $end endpoint]]]
    if {![dict exists $classes $key]} {
        dict set classes $key [list $slack 0 [get_full_name [get_property $end endpoint]]]
    }
    lassign [dict get $classes $key] worst count example
    if {$slack < $worst} {
        set worst $slack
        set example [get_full_name [get_property $end endpoint]]
    }
    dict set classes $key [list $worst [incr count] $example]
}

# Write the classes, worst first
set rows {}
dict for {key value} $classes {
    lappend rows [concat $key $value]
}
set table [open $results_dir/path_classes_$mode.txt w]
puts $table [format "Setup by class in %s at SS on %s, slack under %s ps" $mode $database $slack_limit]
puts $table [format "%-32s %-32s %9s %6s  %s" from to worst ends "worst endpoint"]
foreach row [lsort -real -index 2 $rows] {
    lassign $row from to worst count example
    puts $table [format "%-32s %-32s %9.1f %6d  %s" $from $to $worst $count $example]
}
close $table

# Write the worst path of each class
set paths_file $results_dir/path_classes_${mode}_paths.txt
file delete $paths_file
foreach row [lsort -real -index 2 $rows] {
    set name [lindex $row 4]
    set target [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    report_checks -path_delay max -to $target -fields {slew cap fanout} -digits 1 >> $paths_file
}
puts [format "path classes: %d classes written to %s, WNS %.1f ps" [llength $rows] $results_dir/path_classes_$mode.txt \
    [sta::worst_slack -max]]
