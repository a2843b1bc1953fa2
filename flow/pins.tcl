# Pins by interface

# Spread ports evenly over the free tracks of one edge segment
# Horizontal edges take the vertical M5, vertical edges the horizontal M4.
# Tracks under a supply strap of the same layer are skipped. On the notch's
# edges the pin is set 0.1 um inside the L, because only the bounding box can
# be reached with -force_to_die_boundary, and the router takes the notch as an
# obstruction that a pin touching it shorts to.
proc place_along {ports layer from to {inward {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $from x0 y0
    lassign $to x1 y1
    set vertical_layer [expr {$layer eq "M5"}]
    set edge [expr {$vertical_layer ? $y0 : $x0}]
    set low [expr {$vertical_layer ? min($x0, $x1) : min($y0, $y1)}]
    set high [expr {$vertical_layer ? max($x0, $x1) : max($y0, $y1)}]

    # Collect the strap spans that reach the edge
    set blocked {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                set box [lmap value $box { expr {double($value) / $dbu} }]
                lassign $box left bottom right top
                set across [expr {$vertical_layer ? [list $bottom $top] : [list $left $right]}]
                if {[lindex $across 0] > $edge + 0.4 || [lindex $across 1] < $edge - 0.4} continue
                lappend blocked [expr {$vertical_layer ? [list $left $right] : [list $bottom $top]}]
            }
        }
    }

    # List the free tracks
    set tracks {}
    for {set track [expr {0.012 + 0.048 * ceil(($low - 0.012) / 0.048)}]} {$track <= $high} {set track [expr {$track + 0.048}]} {
        set free 1
        foreach span $blocked {
            if {$track > [lindex $span 0] - 0.06 && $track < [lindex $span 1] + 0.06} { set free 0; break }
        }
        if {$free} { lappend tracks $track }
    }
    set count [llength $ports]
    if {$count == 0 || $count > [llength $tracks]} {
        error "pins: $count ports for [llength $tracks] free tracks from $from to $to"
    }

    # Place each pin on its share of the free tracks
    set size [expr {$vertical_layer ? {0.024 0.084} : {0.084 0.024}}]
    for {set index 0} {$index < $count} {incr index} {
        set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
        set location [expr {$vertical_layer ? [list $track $edge] : [list $edge $track]}]
        set name [lindex $ports $index]
        if {[llength $inward]} {
            lassign $inward dx dy
            set location [list [expr {[lindex $location 0] + 0.142 * $dx}] [expr {[lindex $location 1] + 0.142 * $dy}]]
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        } else {
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        }
    }
}

# List the ports of an interface in bit order
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# Fill return at the bank channels, two 64-bit words a channel
set fill_control [concat [ports_matching fill_valid] [ports_matching fill_slot*] \
    [ports_matching fill_beat] [ports_matching fill_ready]]
for {set pair 0} {$pair < 4} {incr pair} {
    set words {}
    for {set bit [expr {128 * $pair}]} {$bit < 128 * ($pair + 1)} {incr bit} {
        lappend words "fill_data\[$bit\]"
    }
    if {$pair == 1} { set words [concat $words $fill_control] }
    set center [lindex $channel_centers $pair]
    set half [expr {$channel / 2.0 - $macro_halo}]
    place_along $words M5 [list [expr {$center - $half}] 0] [list [expr {$center + $half}] 0]
}

# Line request on the south edge east of the banks
set request_ports [concat [ports_matching req_valid] [ports_matching req_line*] \
    [ports_matching req_slot*] [ports_matching req_ready]]
place_along $request_ports M5 [list [expr {$bank_row_end + 2.0}] 0] [list [expr {$box - 2.0}] 0]

# Shader input port on the west edge above the banks
set shader_ports [concat [ports_matching shd_valid] [ports_matching shd_data*] \
    [ports_matching shd_lane_valid*] [ports_matching shd_attr*] [ports_matching shd_tag*] \
    [ports_matching shd_last] [ports_matching shd_ready]]
place_along $shader_ports M4 [list 0 [expr {$bank_height + 2.0}]] [list 0 [expr {$box - 12.0}]]

# Index input on the lower inner edge of the notch, near the inside corner
set index_ports [concat [ports_matching idx_valid] [ports_matching idx_index*] \
    [ports_matching idx_tag*] [ports_matching idx_ready]]
place_along $index_ports M5 [list [expr {$arm + 2.0}] $arm] [list [expr {$arm + 32.0}] $arm] {0 -1}

# Fabric clock, reset and AHB on the left inner edge of the notch, toward its top
set ahb_ports [ports_matching ahb_*]
set ahb_ports [linsert $ahb_ports [expr {[llength $ahb_ports] / 2}] hclk hresetn]
place_along $ahb_ports M4 [list $arm [expr {$box - 44.0}]] [list $arm [expr {$box - 2.0}]] {-1 0}

# Core clock, reset and scan on the north edge of the west arm, the clock in the middle
set scan_ports [concat [ports_matching scan_in*] [ports_matching scan_en] [ports_matching scan_mode]]
set north_ports [concat $scan_ports rst_n clk [ports_matching scan_out*]]
place_along $north_ports M5 [list 2.0 $box] [list [expr {$arm - 2.0}] $box]

# Check that every port got a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no pin"
    }
}
puts "pins: [llength [$block getBTerms]] ports placed"
