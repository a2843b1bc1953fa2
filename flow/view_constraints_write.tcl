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
set output [open $::env(WRITE_SDC) w]
puts -nonewline $output $text
close $output
if {[regexp -- {-library } $text]} { error "view constraints: a library is still named in $::env(WRITE_SDC)" }
puts "views: $named driving cells named without their library"
puts "views: $mode constraints in $::env(WRITE_SDC), reference registers chosen at SS and FF together"
