# Clock insertion at the registers

source flow/libraries.tcl
source tools/extraction.tcl
set_thread_count 4
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

# Read the final design and its extracted wires at this corner
read_db $::env(ECO_DIR)/final.odb
source $platform_dir/setRC.tcl
extract_for_timing $platform_dir/rcx_patterns.rules

# Read the functional mode
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
set_propagated_clock [all_clocks]

# Stop with a message
proc fail {message} {
    puts "clock figures: FAIL, $message"
    exit 1
}

# Read the rising arrival of a clock at a pin, midway between early and late
# The midpoint is the arrival without the 5% derate, as the port budgets take it.
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    expr {($early + $late) / 2.0 - $edge}
}

# Read the delay of the port's model driver on a path launched by the clock
# The timer counts it on the wire into the first buffer, so the port itself
# shows no arrival.
proc driver_delay {clock} {
    set delays {}
    foreach side {min max} {
        with_output_to_variable text [list report_checks -path_delay $side -from [get_clocks $clock] \
            -format full_clock_expanded -digits 3]
        if {![regexp "(\[-0-9.\]+) +\[-0-9.\]+ +\\^ $clock \\(in\\)" $text -> delay]} {
            return ""
        }
        lappend delays $delay
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

# List the clock pins of the register files
# The write clock has only setup and hold checks, so all_registers leaves it
# out, and the read clock is counted here rather than among the flip-flops.
set macro_pins {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        lappend macro_pins $pin
        dict set macro_names [get_full_name $pin] 1
    }
}
puts "clock figures: [llength $macro_pins] register-file clock pins at $corner"
if {![llength $macro_pins]} {
    fail "no register-file clock pins found"
}

# Measure each clock of the functional mode, or those that CLOCKS names
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : [lmap clock [all_clocks] {get_full_name $clock}]}]
set macros_reached {}
set port_groups {clk {idx_* req_* fill_* shd_*} hclk {ahb_*}}
set rows {}
set extremes {}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "no clock $clock in $constraints_dir/func.sdc"
    }
    if {![dict exists $port_groups $clock]} {
        fail "no port group for $clock"
    }

    # Collect the flip-flops and register-file pins of the clock
    set flops [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    set falling [all_registers -fall_clock [get_clocks $clock] -edge_triggered -clock_pins]
    set latches [all_registers -clock [get_clocks $clock] -level_sensitive -clock_pins]
    if {[llength $falling]} {
        fail "$clock reaches [llength $falling] falling-edge registers, which are not measured"
    }
    set arrivals {}
    foreach pin $flops {
        set name [get_full_name $pin]
        if {[dict exists $macro_names $name]} continue
        set time [rise_arrival $pin $clock]
        if {$time eq ""} {
            fail "no rising arrival of $clock at $name"
        }
        dict set arrivals $name $time
    }
    set flop_count [dict size $arrivals]
    foreach pin $macro_pins {
        set time [rise_arrival $pin $clock]
        if {$time eq ""} continue
        dict set arrivals [get_full_name $pin] $time
        dict set macros_reached [get_full_name $pin] $clock
    }
    set macro_count [expr {[dict size $arrivals] - $flop_count}]
    if {!$flop_count} {
        fail "$clock reaches no register"
    }
    puts "clock figures: $clock reaches $flop_count flip-flops and $macro_count register-file pins, latches left out: [llength $latches]"

    # Find the least, mean and greatest arrival
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $ranked 0 1] least_pin least
    lassign [lrange $ranked end-1 end] greatest_pin greatest
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set driver [driver_delay $clock]
    if {$driver eq ""} {
        fail "no launch path through the port of $clock"
    }

    # Select the port registers as the ECO stage does
    set patterns [dict get $port_groups $clock]
    set port_pins {}
    foreach cell [concat \
            [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only -only_cells] \
            [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only -only_cells]] {
        if {![string match SDFH* [get_property $cell ref_name]]} continue
        lappend port_pins [get_full_name $cell]/CLK
    }
    set port_pins [lsort -unique $port_pins]
    if {![llength $port_pins]} {
        fail "no port registers on $clock"
    }

    # Measure the port registers against the mean over the flip-flops
    set flop_times [lrange [dict values $arrivals] 0 $flop_count-1]
    set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / $flop_count}]
    set port_times {}
    set worst 0.0
    set worst_pin ""
    foreach name $port_pins {
        if {![dict exists $arrivals $name]} {
            fail "port register $name is not clocked by $clock"
        }
        set time [dict get $arrivals $name]
        lappend port_times $time
        if {abs($time - $flop_mean) > abs($worst)} {
            set worst [expr {$time - $flop_mean}]
            set worst_pin $name
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]

    puts [format "clock figures: %s at %s, least %.1f ps at %s, mean %.1f ps, greatest %.1f ps at %s" \
        $clock $corner $least $least_pin $mean $greatest $greatest_pin]
    puts [format "clock figures: %s at %s, %d port registers, spread %.1f ps, flip-flop mean %.1f ps, worst %+.1f ps at %s" \
        $clock $corner [llength $port_pins] $spread $flop_mean $worst $worst_pin]
    lappend rows [format "%-5s %6d %6d %7d %8.1f %8.1f %8.1f %9.1f %5d %8.1f %+8.1f" \
        $clock $flop_count $macro_count [llength $latches] $driver $least $mean $greatest \
        [llength $port_pins] $spread $worst]
    lappend extremes [format "%s least at %s, greatest at %s, port register worst at %s, flip-flops alone %.1f to %.1f ps" \
        $clock $least_pin $greatest_pin $worst_pin [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times]]
}

# Require a clock at every register-file pin
if {[dict size $macros_reached] != [llength $macro_pins]} {
    fail "[expr {[llength $macro_pins] - [dict size $macros_reached]}] register-file clock pins reached by none of $clocks"
}

# Write the table of the corner
set table [open $results_dir/$corner.txt w]
puts $table "Clock insertion at $corner on $::env(ECO_DIR)/final.odb, $constraints_dir/func.sdc, extracted wires"
puts $table "Arrival of the rising edge in ps, midway between early and late, from the clock edge at the BUFx4 port driver,"
puts $table "whose own delay is the driver column"
puts $table ""
puts $table [format "%-5s %6s %6s %7s %8s %8s %8s %9s %5s %8s %8s" \
    clock flops macros latches driver least mean greatest port_regs spread from_mean]
puts $table [join $rows \n]
puts $table ""
puts $table [join $extremes \n]
close $table
puts "clock figures: table in $results_dir/$corner.txt"
