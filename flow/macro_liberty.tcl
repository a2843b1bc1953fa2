# Macro Liberty without power

# The macros' power is counted as a fixed figure for each instance, so this copy
# keeps the kit's timing and drops every power group and leakage value.
lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: tclsh flow/macro_liberty.tcl SOURCE.lib TARGET.lib"
    exit 2
}

set input [open $source r]
set text [read $input]
close $input

# Drop power groups by brace depth
set kept {}
set skip_depth -1
set depth 0
set dropped 0
foreach line [split $text "\n"] {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$skip_depth < 0 && [regexp {^\s*(internal_power|leakage_power|power_lut_template)\s*\(} $line]} {
        set skip_depth $depth
        incr dropped
    }
    set depth [expr {$depth + $opens - $closes}]
    if {$skip_depth >= 0} {
        if {$depth <= $skip_depth} { set skip_depth -1 }
        continue
    }
    if {[regexp {^\s*(cell_leakage_power|default_cell_leakage_power|default_leakage_power_density)\s*:} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}

# Refuse a copy that lost its timing or its balance
if {$depth != 0 || $skip_depth >= 0} {
    puts stderr "macro_liberty: unbalanced braces in $source"
    exit 1
}
set timing_groups [regexp -all {timing\s*\(\s*\)} [join $kept "\n"]]
if {$timing_groups == 0 || $dropped == 0} {
    puts stderr "macro_liberty: $source gave $timing_groups timing groups and $dropped power items"
    exit 1
}

file mkdir [file dirname $target]
set output [open $target w]
puts -nonewline $output [join $kept "\n"]
close $output
puts "macro_liberty: [file tail $target] keeps $timing_groups timing groups, $dropped power items dropped"
