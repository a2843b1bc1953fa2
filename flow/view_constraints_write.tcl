# Hand-off constraints of one mode at one corner
#
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose at the corner that is loaded. One file for
# both corners must name one register for both, and no register lies near
# both corners' choices in its early and late arrivals: on the 1.2 GHz
# grade's layout the register chosen with SS and FF loaded together arrived
# 0.87 ps late against the SS choice, and the register nearest both choices
# still lay 1.95 ps off on release 1.2's layout. Each corner therefore gets a
# file of its own, written with that corner alone, as the sign-off times it.

source flow/libraries.tcl
set results_dir $::env(RESULTS_DIR)
set mode $::env(MODE)

# Read the final design, the hand-off parasitics and the mode at this corner
read_db $::env(ECO_DIR)/final.odb
source flow/view_parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read the constraints again, now that the wires are there, and write them out as plain commands and numbers
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(WRITE_SDC)

# Name the ports' driving cell without a library, so that a timer takes the cell from the corner's own library
set input [open $::env(WRITE_SDC) r]
set text [read $input]
close $input
set named [regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text]
set output [open $::env(WRITE_SDC) w]
puts -nonewline $output $text
close $output
if {[regexp -- {-library } $text]} { error "view constraints: a library is still named in $::env(WRITE_SDC)" }
puts "views: $named driving cells named without their library"
puts "views: $mode constraints at $corner in $::env(WRITE_SDC), reference registers chosen at $corner"
