# Port registers against the mean clock arrival

# Read a register clock pin's rising arrival, midway between early and late
proc rise_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "port registers: no rising arrival of $clock at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

# List the flip-flops that ports feed or read, by clock
set port_groups {clk {idx_* req_* fill_* shd_*} hclk {ahb_*}}
set report [open $results_dir/reports/port_registers.txt w]
set failures 0
foreach scene {func_slow func_fast} {
    dict for {clock patterns} $port_groups {
        set pins {}
        foreach cell [concat \
                [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only -only_cells] \
                [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only -only_cells]] {
            if {![string match SDFH* [get_property $cell ref_name]]} continue
            lappend pins [get_pins [get_full_name $cell]/CLK]
        }
        set pins [lsort -unique $pins]

        # Compare each with the mean over every flip-flop of the clock
        set all [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
        set sum 0.0
        set count 0
        foreach pin $all {
            if {[get_property [get_property $pin instance] is_macro]} continue
            set sum [expr {$sum + [rise_arrival $pin $clock $scene]}]
            incr count
        }
        set mean [expr {$sum / $count}]
        set period [get_property [get_clocks $clock] period]
        set limit [expr {max(0.05 * $period, 30.0)}]
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
            set offset [expr {[rise_arrival $pin $clock $scene] - $mean}]
            if {abs($offset) > abs($worst)} { set worst $offset; set worst_pin [get_full_name $pin] }
            if {abs($offset) > $limit} {
                puts $report [format "%s %s %+.1f ps %s" $scene $clock $offset [get_full_name $pin]]
                incr failures
            }
        }
        set line [format "port registers: %s %s, %d registers, mean arrival %.1f ps, worst %+.1f ps at %s, limit %.1f ps" \
            $scene $clock [llength $pins] $mean $worst $worst_pin $limit]
        puts $line
        puts $report $line
    }
}
close $report
puts "port registers: $failures port registers beyond the limit"
