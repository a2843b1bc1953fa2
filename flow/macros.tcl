# Line-buffer banks and queue macro

# Find the macros by master
set banks {}
set queues {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend banks [$inst getName] }
        fakeregfile_64x64 { lappend queues [$inst getName] }
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8 || [llength $queues] != 1} {
    error "macros: found [llength $banks] banks and [llength $queues] queue macros, expected 8 and 1"
}

# Stand the banks upright along the south edge in mirrored pairs
# The pins are on the left edge, so the first bank of a pair is mirrored (MY)
# and both pin edges face the channel between them. Pairs abut exactly, so no
# row and no gap below the spacing of the banks' obstructions is left between them.
# The banks stand on the die's edge below the first row, where place_macro
# refuses them, so they are placed in the database directly.
set bank_width 8.36
set bank_height 33.6
set channel_centers {}
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {round($pair * (2 * $bank_width + $channel) * 1000) / 1000.0}]
    set right [expr {round(($left + $bank_width + $channel) * 1000) / 1000.0}]
    set mirrored [$block findInst [lindex $banks [expr {2 * $pair}]]]
    $mirrored setOrient MY
    $mirrored setLocation [expr {round($left * $dbu)}] 0
    set upright [$block findInst [lindex $banks [expr {2 * $pair + 1}]]]
    $upright setOrient R0
    $upright setLocation [expr {round($right * $dbu)}] 0
    lappend channel_centers [expr {($left + $bank_width + $right) / 2.0}]
    set cursor [expr {$right + $bank_width}]
    puts [format "macros: pair %d at x %.3f and %.3f um" $pair $left $right]
}
set bank_row_end $cursor

# Keep logic out of the channels between the banks
# The banks block M1 to M4, so across the bank row only M6 runs east and west.
# The fill beat is rotated across all eight banks before the write, and that
# crossbar overflows M6 when its cells sit in the channels. With soft
# blockages there, the fill registers and the rotation stand above the banks,
# and the channels keep their vertical wires to the pins, taps and buffers.
foreach center $channel_centers {
    set half [expr {$channel / 2.0 - $macro_halo}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($center - $half) * $dbu)}] 0 \
        [expr {round(($center + $half) * $dbu)}] [expr {round(($bank_height + $macro_halo) * $dbu)}]]
    $blockage setSoft
}

# Put the queue macro above the eastern banks, flush with the east edge
# Its row lies on both the placement rows (0.27 um) and the M4 pin tracks (0.048 um).
set queue [lindex $queues 0]
set queue_x [expr {$site_width * floor(($box - $bank_width) / $site_width)}]
set queue_y [expr {2.16 * ceil(($bank_height + 4 * $macro_halo) / 2.16)}]
place_macro -macro_name $queue -location [list $queue_x $queue_y] -orientation R0 -exact
puts [format "macros: queue at x %.3f y %.3f um" $queue_x $queue_y]

# Fix the macros
foreach name [concat $banks $queues] {
    [$block findInst $name] setPlacementStatus FIRM
}
