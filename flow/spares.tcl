# Spare cells

# Every spare and tie is named spare_<group>_..., and the own scripts that walk
# the cells (chain cover, placed design, hold census, restitch) set that prefix
# aside by name.

# Find the centre of the cells whose names start with a prefix
proc spare_cells_of {block prefix} {
    set found {}
    set length [string length $prefix]
    foreach inst [$block getInsts] {
        if {[string equal -length $length $prefix [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    if {![llength $found]} { error "spares: no cell of unit $prefix" }
    return $found
}
proc spare_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {int($x / [llength $insts])}] [expr {int($y / [llength $insts])}]
}

# Place one group: its ties, then its cells in short rows around the point
proc spare_group {block db name kind point} {
    lassign $point x y
    set dbu [$block getDbUnitsPerMicron]
    set row [expr {int(0.27 * $dbu)}]
    set ties {}
    foreach level {hi lo} {
        set tie [odb::dbInst_create $block [$db findMaster TIE[string toupper $level]x1_ASAP7_75t_R] \
            spare_${name}_tie$level]
        set net [odb::dbNet_create $block spare_${name}_$level]
        [$tie getFirstOutput] connect $net
        dict set ties $level $net
        lappend placed $tie
    }
    dict for {cell count} [dict get $::spare_groups $kind] {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] \
                spare_${name}_[string tolower $cell]_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue

                # Tie second inputs high and the rest low, so each tie drives about half the group
                set pin [$mterm getName]
                set level [expr {$pin in {B B1 B2} ? "hi" : "lo"}]
                $iterm connect [dict get $ties $level]
            }
            lappend placed $inst
        }
    }
    set column 0
    set line 0
    foreach inst $placed {
        $inst setLocation [expr {$x + $column}] [expr {$y + $line * $row}]
        $inst setPlacementStatus PLACED
        set column [expr {$column + [[$inst getMaster] getWidth] + $row}]
        if {$column > 8 * $row} {
            set column 0
            incr line
        }
    }
    puts [format "spares: group %-14s %-9s %3d cells at (%.1f, %.1f) um" $name $kind [llength $placed] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    return [expr {[llength $placed] - 2}]
}

set spare_count 0
set points {}

# Put a general group at the centre of each unit that software changes touch
foreach {name prefix} $spare_units {
    set point [spare_centre [spare_cells_of $block $prefix.]]
    incr spare_count [spare_group $block $db $name general $point]
    lappend points $point
}

# Put a converter group at the centre of each quadrant of each lane's converter
foreach {lane prefix} $spare_converters {
    set insts [spare_cells_of $block $prefix.]
    lassign [spare_centre $insts] middle_x middle_y
    set quadrants {{} {} {} {}}
    foreach inst $insts {
        set box [$inst getBBox]
        set quadrant [expr {([$box xMin] >= $middle_x) + 2 * ([$box yMin] >= $middle_y)}]
        lset quadrants $quadrant [concat [lindex $quadrants $quadrant] [list $inst]]
    }
    foreach quadrant {0 1 2 3} {
        set members [lindex $quadrants $quadrant]
        set point [expr {[llength $members] ? [spare_centre $members] : [list $middle_x $middle_y]}]
        incr spare_count [spare_group $block $db convert${lane}_$quadrant converter $point]
        lappend points $point
    }
}

# Weigh bins of the core by their cells' area
set core [$block getCoreArea]
set bin_width [expr {([$core xMax] - [$core xMin]) / $spare_bins}]
set bin_height [expr {([$core yMax] - [$core yMin]) / $spare_bins}]
set weights {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set column [expr {min(([$box xMin] - [$core xMin]) / $bin_width, $spare_bins - 1)}]
    set line [expr {min(([$box yMin] - [$core yMin]) / $bin_height, $spare_bins - 1)}]
    dict incr weights "$column $line" [expr {[$master getWidth] * [$master getHeight] / 1000}]
}

# Take the heaviest bins that hold no group yet for the remaining general groups
set taken {}
foreach point $points {
    lassign $point x y
    lappend taken "[expr {($x - [$core xMin]) / $bin_width}] [expr {($y - [$core yMin]) / $bin_height}]"
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $weights]
set density 0
foreach {bin weight} $ranked {
    if {$density == $spare_density_groups} break
    if {$bin in $taken} continue
    lassign $bin column line
    set point [spare_centre [lmap inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]
            || ([$box xMin] - [$core xMin]) / $bin_width != $column
            || ([$box yMin] - [$core yMin]) / $bin_height != $line} continue
        set inst
    }]]
    incr spare_count [spare_group $block $db density_$density general $point]
    lappend taken $bin
    incr density
}
if {$density != $spare_density_groups} {
    error "spares: $density of $spare_density_groups density groups found a bin"
}

# Keep repair off the spares, their ties and the tie nets
# Spare flip-flops stay free, because the clock tree builder stops on a
# flip-flop it may not touch. Their clock is tied low, so they are no sink.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spares: $spare_count spare cells in [expr {[llength $points] + $density}] groups"
