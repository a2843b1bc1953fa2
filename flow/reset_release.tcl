# Fabric reset release at the raw-reset registers

source flow/libraries.tcl
source tools/extraction.tcl
set min_delay [expr {[info exists ::env(HRESETN_MIN_DELAY)] ? $::env(HRESETN_MIN_DELAY) : 0}]
set raw_registers {u_ahb_slave.ahb_hreadyout u_ahb_slave.ahb_hresp u_ahb_slave.pending u_ahb_slave.reset_seen}

# Read the final design and its extracted wires at this corner
# The wires come first, so that the port budgets count from the clock arrival
# with wires.
read_db $::env(ECO_DIR)/final.odb
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules

# Read the functional mode
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]

# Time hresetn as an AHB input
# The block bounds the reset port only to one core period and leaves its hold
# untimed. The bus releases it on an hclk edge, so it gets the AHB budget here.
unset_path_exceptions -setup -from [get_ports hresetn]
unset_path_exceptions -hold -from [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -max 1100 [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -min $min_delay [get_ports hresetn]

# Find the data pins of the registers that take the raw reset
set endpoints {}
foreach register $raw_registers {
    set pins [get_pins -quiet "${register}\$*/D"]
    if {[llength $pins] != 1} {
        puts "reset release: FAIL, [llength $pins] data pins found for $register"
        exit 1
    }
    lappend endpoints {*}$pins
}

# Report the slack of each register
set failures 0
foreach pin $endpoints {
    set name [get_full_name $pin]
    set slacks {}
    foreach check {max min} {
        set paths [find_timing_paths -from [get_ports hresetn] -to $pin -path_delay $check]
        if {[llength $paths] != 1} {
            puts "reset release: FAIL, no $check path from hresetn to $name"
            exit 1
        }
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    lassign $slacks setup hold
    puts [format "reset release: %s at %s, setup %+.1f ps, hold %+.1f ps" $name $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr failures
    }
}
report_checks -path_delay min -from [get_ports hresetn] -through $endpoints -fields {slew cap} -digits 1

if {$failures} {
    puts "reset release: FAIL, $failures registers miss at $corner with hresetn from $min_delay to 1100 ps"
    exit 1
}
puts "reset release: PASS at $corner, hresetn from $min_delay to 1100 ps after the mean hclk arrival"
