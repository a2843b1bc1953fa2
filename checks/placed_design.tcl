# Placed design checks

source flow/libraries.tcl
set database $::env(PLACED_DB)
set failures 0

# Count constraints that match nothing
# Each object query of the constraints is wrapped, so that a name that finds
# nothing is counted instead of passing as an empty list.
set unmatched 0
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query original_$query
    proc $query {args} [format {
        set found [original_%s {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            incr ::unmatched
            puts "placed design: %s matches nothing: $args"
        }
        return $found
    } $query $query]
}

# Read the placed design
puts "placed design: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the mode's constraints
set mode $::env(MODE)
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
puts "placed design: reading $constraints_dir/$mode.sdc"
read_sdc $constraints_dir/$mode.sdc
if {$unmatched} {
    puts "placed design: FAIL $unmatched constraint queries match nothing in $mode"
    incr failures
} else {
    puts "placed design: pass every constraint query matches in $mode"
}

# Find unconstrained endpoints
# Two kinds are set aside. In func and mbist the chain heads' scan inputs are
# reached only from the scan ports, which a written false path cuts. In every
# mode the timer lists the reset synchronizers' first stages, whose data pins
# report_checks times against the 943 ps bound on the unclocked reset ports.
set report [file join [file dirname $database] check_setup_$mode.txt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set handle [open $report]
set findings {}
foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || [string match {\[WARNING*} $name]} continue
    if {$mode ne "scan_shift" && [string match */SI $name]} continue
    if {[string match {u_*_reset.u_sync.first_stage*/D} $name]} continue

    # Set aside spare flip-flops, whose clock and inputs are tied until an ECO uses them
    if {[string match spare_* $name]} continue
    lappend findings $name
}
close $handle
if {[llength $findings]} {
    puts "placed design: FAIL [llength $findings] unconstrained endpoints or unclocked registers in $mode:"
    puts [join [lrange $findings 0 9] "\n"]
    incr failures
} else {
    puts "placed design: pass no unconstrained endpoint in $mode"
}

# Check the macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults 0
foreach inst $macros {
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
        puts "placed design: macro [$inst getName] is $status"
        incr macro_faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "placed design: macro [$inst getName] lies outside the die"
        incr macro_faults
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            puts "placed design: macro [$inst getName] overlaps [$other getName]"
            incr macro_faults
        }
    }
}
if {[llength $macros] != 9 || $macro_faults} {
    puts "placed design: FAIL [llength $macros] macros, $macro_faults faults"
    incr failures
} else {
    puts "placed design: pass 9 macros placed and apart"
}

# Check the cell placement
if {[catch {check_placement} message]} {
    puts "placed design: FAIL placement: $message"
    incr failures
} else {
    puts "placed design: pass placement legal"
}

# Find supply pins left unconnected
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "placed design: grid of $net: $message"
        incr loose
    }
}
if {$loose} {
    puts "placed design: FAIL $loose unconnected supply pins or grid faults"
    incr failures
} else {
    puts "placed design: pass every supply pin connected"
}

if {$failures} {
    puts "placed design: $failures checks failed"
    exit 1
}
puts "placed design: all checks passed"
