# Scan chains along the clock tree's leaves

proc restitch_fail {message} {
    error "scan restitch: $message"
}

# Read the placement's chain listing
set chain_listing {}
set input [open $::env(PLACE_DIR)/scan_chains.txt r]
while {[gets $input line] >= 0} {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} {
        close $input
        restitch_fail "unparsed chain line '$line'"
    }
    lassign $line chain kind name
    dict lappend chain_listing $chain [list $kind $name]
}
close $input
if {[dict size $chain_listing] != $chain_count} {
    restitch_fail "[dict size $chain_listing] chains listed, $chain_count expected"
}

# Net on a register's clock pin, and its place
proc leaf_net {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { restitch_fail "no instance $name" }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { restitch_fail "$name has no clock net" }
    return [$net getName]
}
proc place_of {block name} {
    set box [[$block findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order the units of one run: nearest register of the same leaf first, else
# the nearest register of any leaf
proc leaf_order {block units start} {
    set remaining {}
    foreach unit $units {
        set head [lindex $unit 0]
        dict set remaining $head [list $unit [leaf_net $block $head] [place_of $block $head]]
    }
    set ordered {}
    lassign $start x y
    set leaf ""
    while {[dict size $remaining]} {
        set best ""
        set best_distance 1e30
        set best_same ""
        set best_same_distance 1e30
        dict for {head item} $remaining {
            lassign $item unit net place
            lassign $place px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} { set best $head; set best_distance $distance }
            if {$net eq $leaf && $distance < $best_same_distance} { set best_same $head; set best_same_distance $distance }
        }
        set chosen [expr {$best_same ne "" ? $best_same : $best}]
        lassign [dict get $remaining $chosen] unit leaf place
        lassign [place_of $block [lindex $unit end]] x y
        lappend ordered $unit
        dict unset remaining $chosen
    }
    return $ordered
}

# Count the links whose two registers share a leaf net
proc same_leaf_links {block entries} {
    set same 0
    set links 0
    set previous ""
    foreach entry $entries {
        lassign $entry kind name
        if {$kind eq "lockup"} { set previous ""; continue }
        set net [leaf_net $block $name]
        if {$previous ne ""} {
            incr links
            if {$net eq $previous} { incr same }
        }
        set previous $net
    }
    list $same $links
}

set restitched_listing {}
set before_same 0
set after_same 0
set link_count 0
dict for {chain entries} $chain_listing {
    # Cut the chain into runs of one clock between lockup latches
    set runs {}
    set run {}
    foreach entry $entries {
        if {[lindex $entry 0] eq "lockup"} {
            lappend runs $run [list $entry]
            set run {}
        } else {
            lappend run $entry
        }
    }
    lappend runs $run

    # Reorder the inside of each run; its first and last units stay
    set new_entries {}
    foreach run $runs {
        if {[lindex $run 0 0] eq "lockup"} { lappend new_entries {*}$run; continue }
        set units {}
        set count [llength $run]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $run $index] kind name
            if {[string match {*.first_stage$*} $name]} {
                if {$index + 1 >= $count} { restitch_fail "chain $chain ends a run on $name" }
                lappend units [list $name [lindex $run [incr index] 1]]
            } else {
                lappend units [list $name]
            }
        }
        set clock [lindex $run 0 0]
        if {[llength $units] > 3} {
            set inner [leaf_order $block [lrange $units 1 end-1] [place_of $block [lindex $units 0 end]]]
            set units [concat [lrange $units 0 0] $inner [lrange $units end end]]
        }
        foreach unit $units {
            foreach name $unit { lappend new_entries [list $clock $name] }
        }
    }
    if {[lsort [lmap entry $entries { lindex $entry 1 }]] ne [lsort [lmap entry $new_entries { lindex $entry 1 }]]} {
        restitch_fail "chain $chain lost or gained members"
    }
    lassign [same_leaf_links $block $entries] same links
    incr before_same $same
    incr link_count $links
    lassign [same_leaf_links $block $new_entries] same links
    incr after_same $same
    dict set restitched_listing $chain $new_entries
}

# Connect each scan input to its new predecessor's output
# A register's predecessor is the register or lockup latch before it; the
# first register of each chain keeps the scan input's net.
set removed_buffers 0
dict for {chain entries} $restitched_listing {
    set previous_net ""
    foreach entry $entries {
        lassign $entry kind name
        set inst [$block findInst $name]
        if {$kind eq "lockup"} {
            set previous_net [[$inst findITerm Q] getNet]
            continue
        }
        set si [$inst findITerm SI]
        if {$previous_net ne ""} {
            set old [$si getNet]
            if {$old ne $previous_net} {
                $si disconnect
                $si connect $previous_net
            }
        }
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} { restitch_fail "$name has no QN net" }
    }
}

# Remove buffers left without loads by the new connections
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} continue

        # Keep spare buffers, which have no load until an ECO uses them
        if {[string match spare_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        if {[llength [$output getITerms]] <= 1 && ![llength [$output getBTerms]] \
                && [$output getSigType] ne "CLOCK"} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed_buffers
            set changed 1
        }
    }
}

# Write the new listing
set output [open $results_dir/scan_chains.txt w]
dict for {chain entries} $restitched_listing {
    foreach entry $entries { puts $output "$chain [lindex $entry 0] [lindex $entry 1]" }
}
close $output
puts [format "scan restitch: %d of %d links share a leaf net before, %d after; %d buffers without loads removed" \
    $before_same $link_count $after_same $removed_buffers]
