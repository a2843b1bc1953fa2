# Scan chains by location

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set gate [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set found [$gate findITerm $pin]
            if {$found ne "NULL" && $found ne ""} { set iterm $found; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# Sort the scan flip-flops by clock, keeping each synchronizer's stages together
# A first stage is followed at once by its second stage, so that no other
# register reads it and a chain never ends on it.
set clock_of {}
set second_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk hclk}} {
        error "scan stitch: $name is clocked from '$port', not from clk or hclk"
    }
    dict set clock_of $name $port
    if {[regexp {^(.*\.)first_stage\$} $name -> prefix]} {
        set second ""
        foreach candidate [$block getInsts] {
            if {[string match "${prefix}q\$*" [$candidate getName]]} { set second [$candidate getName]; break }
        }
        if {$second eq ""} { error "scan stitch: no second stage for $name" }
        dict set second_of $name $second
    }
}
set seconds [dict values $second_of]

# Order each clock's units in a serpentine over stripes of 40 rows
set stripe [expr {40 * 0.27 * $dbu}]
proc serpentine {names block stripe} {
    set keyed {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set x [$box xMin]
        set band [expr {int([$box yMin] / $stripe)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $name]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}
set order {}
foreach clock {clk hclk} {
    set units {}
    dict for {name port} $clock_of {
        if {$port eq $clock && $name ni $seconds} { lappend units $name }
    }
    set ordered {}
    foreach name [serpentine $units $block $stripe] {
        lappend ordered $name
        if {[dict exists $second_of $name]} { lappend ordered [dict get $second_of $name] }
    }
    dict set order $clock $ordered
}

# Cut the registers into balanced chains
set total [dict size $clock_of]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra)}]
}

# Put the hclk registers in the middle of the chains nearest to them
# Every scan port then faces clk, and a chain changes clock twice, each time
# behind a lockup latch. The hclk registers go into as few neighbouring chains
# as hold them with a clk register at either end.
set fabric [dict get $order hclk]
set core [dict get $order clk]
set fabric_count [llength $fabric]
set fabric_parts {}
if {$fabric_count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $fabric {
        set box [[$block findInst $name] getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
    }
    set middle_x [expr {$sum_x / $fabric_count}]
    set middle_y [expr {$sum_y / $fabric_count}]
    set nearest 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $core]} {incr index} {
        set box [[$block findInst [lindex $core $index]] getBBox]
        set distance [expr {abs([$box xMin] - $middle_x) + abs([$box yMin] - $middle_y)}]
        if {$distance < $best_distance} { set best_distance $distance; set nearest $index }
    }
    set needed [expr {int(ceil(double($fabric_count) / ($base - 2)))}]
    if {$needed > $chain_count} {
        error "scan stitch: $fabric_count hclk registers do not fit in $chain_count chains of $base"
    }
    set host [expr {int(double($nearest) / [llength $core] * $chain_count)}]
    set first_host [expr {min(max($host - $needed / 2, 0), $chain_count - $needed)}]
    for {set part 0} {$part < $needed} {incr part} {
        set from [expr {$part * $fabric_count / $needed}]
        set to [expr {($part + 1) * $fabric_count / $needed - 1}]
        dict set fabric_parts [expr {$first_host + $part}] [lrange $fabric $from $to]
    }
}

# Fill each chain with its share of clk registers around its hclk part
set chains {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set part [expr {[dict exists $fabric_parts $chain] ? [dict get $fabric_parts $chain] : {}}]
    set core_count [expr {[lindex $lengths $chain] - [llength $part]}]
    set slice [lrange $core $taken [expr {$taken + $core_count - 1}]]
    incr taken $core_count
    set half [expr {$core_count / 2}]
    set members [concat [lrange $slice 0 $half-1] $part [lrange $slice $half end]]
    if {[dict exists $second_of [lindex $members end]]} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
}
if {$taken != [llength $core]} {
    error "scan stitch: $taken of [llength $core] clk registers placed in chains"
}

# Connect one pin to a net, making a net for an output that has none
proc net_of {iterm block label} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $label]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
set stitched 0
set listing [open $results_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_clock ""
    set previous_inst ""
    foreach name $members {
        set inst [$block findInst $name]
        set clock [dict get $clock_of $name]

        # Hold the shifted bit for half a cycle where the chain changes clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [net_of [$latch findITerm Q] $block "scan_lockup_${chain}_${latches}_q"]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            puts $listing "$chain lockup [$latch getName]"
            incr latches
        }
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] $block "scan_chain_${chain}_[incr stitched]"]
        set previous_clock $clock
        set previous_inst $inst
        puts $listing "$chain $clock $name"
    }

    # Replace the tied-off scan output by the chain's last register
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    set driver ""
    set loads 0
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is not tied off"
    }
    $port disconnect
    $port connect $previous
    if {$loads == 0} {
        if {[string match BUF* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $tied
    }
    puts [format "scan stitch: chain %2d has %d registers" $chain [llength $members]]
}
close $listing

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne ""} { odb::dbNet_destroy $net }
    }
}
puts "scan stitch: $total registers in $chain_count chains of $base or [expr {$base + 1}], $latches lockup latches"
