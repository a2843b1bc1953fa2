# Power grid from the bump plan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Test whether a point lies over the L
proc over_l {x y box arm} {
    expr {$x >= 0 && $y >= 0 && $x <= $box && $y <= $box && ($x <= $arm || $y <= $arm)}
}

# Test whether the strap of a bump's own rail lies over the L under its centre
# Each bump column has a VDD and VSS pair of M9 straps centred on it, VDD west.
proc strap_over_l {net x y box arm} {
    upvar #0 m9_width width m9_spacing spacing
    set strap [expr {$net eq "VDD" ? $x - ($width + $spacing) / 2.0 : $x + ($width + $spacing) / 2.0}]
    expr {[over_l [expr {$strap - $width / 2.0}] $y $box $arm] && [over_l [expr {$strap + $width / 2.0}] $y $box $arm]}
}

# Measure how much of a square pad lies over the L
proc pad_over_l {x y half box arm} {
    set overlap {{low high from to} {expr {max(0.0, min($high, $to) - max($low, $from))}}}
    set inside [expr {[apply $overlap [expr {$x - $half}] [expr {$x + $half}] 0 $box] *
        [apply $overlap [expr {$y - $half}] [expr {$y + $half}] 0 $box]}]
    set notched [expr {[apply $overlap [expr {$x - $half}] [expr {$x + $half}] $arm $box] *
        [apply $overlap [expr {$y - $half}] [expr {$y + $half}] $arm $box]}]
    expr {($inside - $notched) / (4.0 * $half * $half)}
}

# Choose the bump array's offset and phase
# VDD and VSS bumps alternate along rows and columns. A bump counts when its
# centre and the strap of its rail under it lie over the L, and feeds in the
# share of its pad that does. The offset must give each rail four bumps and
# each arm both rails. Among those offsets, the most fully fed bumps on the
# poorer rail win, then the most pad area on the poorer rail.
set half_pad [expr {$pad / 2.0}]
set best {}
for {set phase 0} {$phase < 2} {incr phase} {
    for {set offset_x 0} {$offset_x < $bump_pitch} {incr offset_x} {
        for {set offset_y 0} {$offset_y < $bump_pitch} {incr offset_y} {
            set counted {VDD 0 VSS 0}
            set fed {VDD 0 VSS 0}
            set pad_area {VDD 0.0 VSS 0.0}
            set arms {}
            for {set column 0} {$offset_x + $bump_pitch * $column <= $box} {incr column} {
                for {set row 0} {$offset_y + $bump_pitch * $row <= $box} {incr row} {
                    set x [expr {$offset_x + $bump_pitch * $column}]
                    set y [expr {$offset_y + $bump_pitch * $row}]
                    set net [expr {($column + $row + $phase) % 2 ? "VSS" : "VDD"}]
                    if {![over_l $x $y $box $arm] || ![strap_over_l $net $x $y $box $arm]} continue
                    dict incr counted $net
                    if {$x <= $arm} { dict set arms west,$net 1 }
                    if {$y <= $arm} { dict set arms south,$net 1 }
                    set share [pad_over_l $x $y $half_pad $box $arm]
                    dict set pad_area $net [expr {[dict get $pad_area $net] + $share}]
                    if {$share > 0.999} { dict incr fed $net }
                }
            }
            if {[dict get $counted VDD] < 4 || [dict get $counted VSS] < 4 || [dict size $arms] < 4} continue
            set score [list [expr {min([dict get $fed VDD], [dict get $fed VSS])}] \
                [expr {min([dict get $pad_area VDD], [dict get $pad_area VSS])}]]
            if {![llength $best] || [lindex $score 0] > [lindex $best 0] ||
                ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1] + 1e-6)} {
                set best [concat $score $phase $offset_x $offset_y]
            }
        }
    }
}
if {![llength $best]} {
    error "power grid: no bump offset gives each rail four bumps and each arm both rails"
}
lassign $best fed_poorer area_poorer phase offset_x offset_y

# List the bumps over the L
set bumps {}
for {set column 0} {$offset_x + $bump_pitch * $column <= $box} {incr column} {
    for {set row 0} {$offset_y + $bump_pitch * $row <= $box} {incr row} {
        set x [expr {$offset_x + $bump_pitch * $column}]
        set y [expr {$offset_y + $bump_pitch * $row}]
        set net [expr {($column + $row + $phase) % 2 ? "VSS" : "VDD"}]
        if {![over_l $x $y $box $arm] || ![strap_over_l $net $x $y $box $arm]} continue
        lappend bumps [list $net $x $y]
    }
}
puts [format "power grid: bump offset %.1f um, %.1f um, VDD first at column %d" $offset_x $offset_y $phase]
foreach net {VDD VSS} {
    set names {}
    foreach bump $bumps { if {[lindex $bump 0] eq $net} { lappend names "([lindex $bump 1], [lindex $bump 2])" } }
    puts "power grid: $net has [llength $names] bumps over the L: [join $names {, }]"
}

# Stripe the standard-cell rails and the mesh up to M7
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset 2.0

# Fill M8 and M9 with wide straps in VDD and VSS pairs
# Both layers carry power only, so they spread the bumps' current across the L.
# One M9 pair is centred on every bump column, with VDD to the west, and the
# pitch divides the bump pitch. Straps stay under the deck's 2 um width limit
# and 1 um spacing for wide metal.
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 0.5
set m9_offset [expr {fmod($offset_x - ($m9_width + $m9_spacing) / 2.0 - $m9_width / 2.0 + 8 * $m9_pitch, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Connect the layers, with cut pitches that keep the deck's via spacing above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 rails to the M5 straps above them
define_pdn_grid -name macros -macro -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Write the bumps, and sources every 2 um on each strap of the bump's rail under its pad
set bump_file [open $results_dir/bumps.csv w]
puts $bump_file "net,x_um,y_um"
set source_points {VDD {} VSS {}}
set pair_half [expr {($m9_width + $m9_spacing) / 2.0}]
foreach bump $bumps {
    lassign $bump net x y
    puts $bump_file "$net,$x,$y"
    set first [expr {$net eq "VDD" ? $x - $pair_half : $x + $pair_half}]
    for {set step -4} {$step <= 4} {incr step} {
        set strap_x [expr {$first + $step * $m9_pitch}]
        if {abs($strap_x - $x) + $m9_width / 2.0 > $half_pad} continue
        for {set dy [expr {1.0 - $half_pad}]} {$dy < $half_pad} {set dy [expr {$dy + 2.0}]} {
            if {[over_l $strap_x [expr {$y + $dy}] $box $arm]} {
                dict lappend source_points $net [list $strap_x [expr {$y + $dy}]]
            }
        }
    }
}
close $bump_file
set sources_file [open $results_dir/power_sources.toml w]
puts $sources_file "\[power\]"
foreach net {VDD VSS} {
    set points [lmap point [dict get $source_points $net] { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $sources_file "sources.$net = \[[join $points {, }]\]"
    set vsrc [open $results_dir/sources_$net.txt w]
    foreach point [dict get $source_points $net] {
        puts $vsrc [format "%.3f, %.3f, 1.0, %.2f" {*}$point [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
    }
    close $vsrc
}
close $sources_file
puts "power grid: bumps in $results_dir/bumps.csv, sources in $results_dir/power_sources.toml"

# Check both nets
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
