# Tap reach check

# Collect the taps by row height
set taps_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    dict lappend taps_at $y [expr {double($x) / $dbu}]
}

# Refuse a row piece without a tap, or a site over 30 um from the nearest tap
# in its row, because the placement check of the sign-off counts the same.
set rows 0
set shortest 1e9
set farthest 0.0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set low [expr {double([$row_box xMin]) / $dbu}]
    set high [expr {double([$row_box xMax]) / $dbu}]
    set taps {}
    if {[dict exists $taps_at [$row_box yMin]]} {
        foreach x [dict get $taps_at [$row_box yMin]] {
            if {$x >= $low && $x < $high} { lappend taps $x }
        }
    }
    if {![llength $taps]} {
        error [format "tap check: row %s from %.2f to %.2f um has no tap" [$row getName] $low $high]
    }
    set taps [lsort -real $taps]
    set gap [expr {max([lindex $taps 0] - $low, $high - [lindex $taps end])}]
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
        set gap [expr {max($gap, ($right - $left) / 2.0)}]
    }
    set farthest [expr {max($farthest, $gap)}]
    set shortest [expr {min($shortest, $high - $low)}]
    incr rows
}
puts [format "tap check: %d row pieces, shortest %.2f um, farthest site %.2f um from a tap" $rows $shortest $farthest]
if {$farthest > 30.0} {
    error "tap check: a site lies [format %.2f $farthest] um from its nearest tap"
}
