# Hand-off constraints of one mode, written with the slow and fast corners loaded
#
# The port budgets count from the register nearest the mean clock arrival.
# With SS and FF loaded together, the constraints choose the register that
# lies nearest the mean at both, so that the written file gives the project's
# figures at either corner. With SS alone it chose one that sat 0.55 ps off
# at FF on release 1.1's layout.

source flow/libraries.tcl
set results_dir $::env(RESULTS_DIR)
set mode $::env(MODE)
if {$corner ne "SS"} { error "view constraints: the slow corner is read first, not $corner" }

# Read the fast corner beside the slow one
set fast_liberty {}
foreach threshold {RVT LVT SLVT} {
    lappend fast_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${threshold}_FF_nldm_211120.lib.gz
    lappend fast_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${threshold}_FF_nldm_220122.lib.gz
    lappend fast_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${threshold}_FF_nldm_211120.lib.gz
    lappend fast_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${threshold}_FF_nldm_211120.lib.gz
    lappend fast_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_FF_nldm_220123.lib
}
foreach file $fast_liberty {
    read_liberty $file
}
lappend fast_liberty $macro_lib_dir/fakeregfile_128x64.lib $macro_lib_dir/fakeregfile_64x64.lib

# Read the final design, the hand-off parasitics and the mode at both corners
read_db $::env(ECO_DIR)/final.odb
read_spef -name hand_off $results_dir/vaf.spef
set ::clock_tree_built 1
read_sdc -mode $mode $::env(SDC)
define_scene slow -mode $mode -liberty $liberty_files -spef hand_off
define_scene fast -mode $mode -liberty $fast_liberty -spef hand_off

# Read the constraints again, now that both corners and the wires are there,
# and write them out as plain commands and numbers
read_sdc -mode $mode $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(WRITE_SDC)

# Name the ports' driving cell without a library, as a one-corner file does,
# so that each corner's timer takes the cell from its own library
set input [open $::env(WRITE_SDC) r]
set text [read $input]
close $input
set named [regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text]

# Take early and late clock arrivals of every register at both corners
# The sign-off times each corner alone against the register whose midway
# arrival lies nearest that corner's mean. The register chosen with both
# corners loaded can have the same midway arrival and a wider early-to-late
# spread: on the 1.2 GHz grade's layout its late arrival lay 0.87 ps after
# the SS choice's, which moved every input path by as much. The reference
# written is the register whose early and late arrivals lie nearest those of
# each corner's own choice.
proc register_arrivals {clock} {
    set arrivals {}
    set head "([get_name $clock] ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        foreach scene {slow fast} {
            with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                error "view constraints: no rising arrival at [get_full_name $pin] in $scene"
            }
            dict set arrivals [get_full_name $pin] $scene [list $early $late]
        }
    }
    return $arrivals
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pattern [format {-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $name]
    if {![regexp -- $pattern $text -> written]} continue
    set arrivals [register_arrivals $clock]
    set targets {}
    foreach scene {slow fast} {
        set total 0.0
        dict for {pin times} $arrivals {
            lassign [dict get $times $scene] early late
            set total [expr {$total + ($early + $late) / 2.0}]
        }
        set mean [expr {$total / [dict size $arrivals]}]
        set nearest ""
        foreach pin [lsort [dict keys $arrivals]] {
            lassign [dict get $arrivals $pin $scene] early late
            set gap [expr {abs(($early + $late) / 2.0 - $mean)}]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $pin
                set nearest_gap $gap
            }
        }
        dict set targets $scene [dict get $arrivals $nearest $scene]
    }
    set best ""
    foreach pin [lsort [dict keys $arrivals]] {
        set worst 0.0
        foreach scene {slow fast} {
            lassign [dict get $arrivals $pin $scene] early late
            lassign [dict get $targets $scene] target_early target_late
            set worst [expr {max($worst, abs($early - $target_early), abs($late - $target_late))}]
        }
        if {$best eq "" || $worst < $best_worst} {
            set best $pin
            set best_worst $worst
        }
    }
    set old_reference "-reference_pin \[get_pins \{$written\}\]"
    set count [expr {([string length $text] - [string length [string map [list $old_reference ""] $text]]) \
        / [string length $old_reference]}]
    set text [string map [list $old_reference "-reference_pin \[get_pins \{$best\}\]"] $text]
    puts [format "views: %s reference %s, early and late within %.2f ps of each corner's own (was %s)" \
        $name $best $best_worst $written]
    if {!$count} { error "view constraints: no reference pin of $name replaced" }
}
set output [open $::env(WRITE_SDC) w]
puts -nonewline $output $text
close $output
if {[regexp -- {-library } $text]} { error "view constraints: a library is still named in $::env(WRITE_SDC)" }
puts "views: $named driving cells named without their library"
puts "views: $mode constraints in $::env(WRITE_SDC), reference registers chosen at SS and FF together"
