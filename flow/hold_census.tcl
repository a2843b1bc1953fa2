# Hold buffer census

source flow/scenes.tcl
source tools/extraction.tcl
set_thread_count 4
set eco_dir $::env(ECO_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

# Stop on a bad input
proc fail {message} {
    puts "hold census: FAIL, $message"
    exit 1
}

# Check the inputs before the long steps
set build_root $::env(BUILD_ROOT)
set stage_defs [list placement $build_root/place/placed.def clock_tree $build_root/cts/cts.def route $build_root/route/routed.def \
    eco $eco_dir/final.def]
foreach path [concat [dict values $stage_defs] $eco_dir/final.odb] {
    if {![file readable $path]} { fail "no $path" }
}

# Read the typical corner too, for power
set typical_liberty {}
foreach threshold {RVT LVT SLVT} {
    lappend typical_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${threshold}_TT_nldm_211120.lib.gz
    lappend typical_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${threshold}_TT_nldm_220122.lib.gz
    lappend typical_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${threshold}_TT_nldm_211120.lib.gz
    lappend typical_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${threshold}_TT_nldm_211120.lib.gz
    lappend typical_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_TT_nldm_220123.lib
}
foreach file $typical_liberty {
    read_liberty $file
}
lappend typical_liberty $macro_lib_dir/fakeregfile_128x64.lib $macro_lib_dir/fakeregfile_64x64.lib

# Read the final design in every mode at every corner
puts "hold census: reading $eco_dir/final.odb"
read_db $eco_dir/final.odb
set ::clock_tree_built 1
read_modes
define_scenes
foreach mode {func mbist scan_shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set block [ord::get_db_block]
define_scene func_typical -mode func -liberty $typical_liberty

# Time the routed wires as extracted, as the ECO stage does
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_for_timing $platform_dir/rcx_patterns.rules
foreach scene {func_fast scan_shift_fast} {
    puts [format "hold census: %s hold WNS %.2f ps" $scene [sta::worst_slack -min -scene $scene]]
}

# Name the kind of a cell from the names that the flow and the repair give
# Anything that fits no known name stops the census, so that no new kind of
# cell is counted as logic unseen.
proc cell_kind {name master} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return fill_tap }
    if {[regexp {^fakeregfile} $master]} { return macro }

    # Count spares and their ties apart, because they serve later ECOs and no timing
    if {[regexp {^spare_} $name]} { return spare }
    if {[regexp {^(clkbuf_|macro_clock_buffer_)} $name]} { return clock_buffer }
    if {[regexp {^hold[0-9]+$} $name]} { return hold_buffer }
    if {[regexp {^(rebuffer|load_slew|split|wire|max_cap|max_length)[0-9]+$} $name]} { return repair_buffer }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffer }
    if {[regexp {^_|[.$]|^remap[0-9]+$|^scan_lockup_} $name]} { return logic }
    fail "no kind for cell $name ($master)"
}
set kinds {clock_buffer hold_buffer repair_buffer port_buffer logic spare fill_tap macro}

# Read the cells of each stage's DEF
proc def_cells {path} {
    set input [open $path r]
    set cells {}
    set inside 0
    while {[gets $input line] >= 0} {
        if {!$inside} {
            if {[string match "COMPONENTS *" $line]} { set inside 1 }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            dict set cells $name $master
        } elseif {![regexp {^\s*\+} $line]} {
            close $input
            fail "unparsed component line in $path: $line"
        }
    }
    close $input
    if {!$inside || [dict size $cells] == 0} { fail "no components in $path" }
    return $cells
}

# Count the cells of each kind that every stage adds and removes
set stage_table [open $results_dir/cells_by_stage.tsv w]
puts $stage_table "stage\tkind\tcells\tadded\tremoved"
set stage_of {}
set previous {}
dict for {stage path} $stage_defs {
    puts "hold census: reading the cells of $path"
    set cells [def_cells $path]
    foreach kind $kinds {
        dict set count $kind 0
        dict set added $kind 0
        dict set removed $kind 0
    }
    dict for {name master} $cells {
        set kind [cell_kind $name $master]
        dict incr count $kind
        if {![dict exists $previous $name]} {
            dict incr added $kind
            dict set stage_of $name $stage
        }
    }
    dict for {name master} $previous {
        if {![dict exists $cells $name]} { dict incr removed [cell_kind $name $master] }
    }
    foreach kind $kinds {
        puts $stage_table "$stage\t$kind\t[dict get $count $kind]\t[dict get $added $kind]\t[dict get $removed $kind]"
    }
    set cell_count [expr {[dict size $cells] - [dict get $count fill_tap] - [dict get $count macro]}]
    puts "hold census: $stage has $cell_count cells, [dict get $count hold_buffer] hold buffers"
    set previous $cells
}
close $stage_table
if {[dict size $previous] != [llength [$block getInsts]]} {
    fail "final.def has [dict size $previous] cells and final.odb [llength [$block getInsts]]"
}

# Name the unit of a cell, with generate indices folded
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] == 1} { return top }
    set unit [lindex $parts 0]
    if {[string match g_* $unit] && [llength $parts] > 2} {
        set unit "$unit.[lindex $parts 1]"
    }
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    return $unit
}

# Name a register without its bit and cell suffix
proc register_of {name} {
    set name [string map {\\ {}} $name]
    regsub {\$_.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# Class an endpoint pin by unit and kind
proc endpoint_class {name master pin is_macro} {
    if {$is_macro} {
        regsub {_in$} $pin {} bus
        regsub {\[[0-9]+\]$} $bus {} bus
        return [list [unit_of $name] "macro $bus" [register_of $name]]
    }
    if {[string match DLL* $master]} {
        return [list [unit_of $name] "lockup $pin" [register_of $name]]
    }
    if {[regexp {^(SDF|DFF|DHL)} $master]} {
        switch $pin {
            D { set kind "data D" }
            SI { set kind "scan SI" }
            SE { set kind "scan SE" }
            default { set kind "register $pin" }
        }
        return [list [unit_of $name] $kind [register_of $name]]
    }
    if {[string match ICG* $master]} {
        return [list [unit_of $name] "clock gate $pin" [register_of $name]]
    }
    return {}
}

# Class a pin where a chain enters logic by the endpoints behind the logic
proc logic_class {name pin} {
    set classes {}
    foreach end [get_fanout -from [get_pins "$name/$pin"] -endpoints_only] {
        set inst [get_property $end instance]
        set master [get_property $inst ref_name]
        set class [endpoint_class [get_full_name $inst] $master [get_property $end lib_pin_name] \
            [[[ord::get_db] findMaster $master] isBlock]]
        if {![llength $class]} continue
        dict incr classes [lrange $class 0 1]
    }
    if {![dict size $classes]} {
        return [list [unit_of $name] "logic input" [register_of $name]]
    }
    lassign [lindex [lsort -stride 2 -index 1 -integer -decreasing $classes] 0] unit kind
    return [list $unit "$kind through logic" [register_of $name]]
}

# Find the pins that a net reaches through buffers
proc net_endpoints {net} {
    global endpoints_of endpoint_info endpoint_iterm
    set key [$net getName]
    if {[dict exists $endpoints_of $key]} { return [dict get $endpoints_of $key] }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend found {*}[net_endpoints $output] }
            continue
        }
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set pin_name "[$inst getName]/$pin"
        set class [endpoint_class [$inst getName] [$master getName] $pin [$master isBlock]]
        if {![llength $class]} { set class [logic_class [$inst getName] $pin] }
        dict set endpoint_info $pin_name $class
        dict set endpoint_iterm $pin_name $iterm
        lappend found $pin_name
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name {} bus
        dict set endpoint_info $name [list port "output port" $bus]
        lappend found $name
    }
    set found [lsort -unique $found]
    dict set endpoints_of $key $found
    return $found
}

# Find what drives a net, walking back through every buffer
proc chain_source {net} {
    set depth 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list "input port" [$bterm getName] $depth ""] }
            }
            fail "no driver of [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr depth }
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[regexp {^(SDF|DFF|DLL)} $master]} {
            return [list "register [[$driver getMTerm] getName]" [register_of [$inst getName]] $depth $inst]
        }
        if {[[$inst getMaster] isBlock]} {
            return [list "macro output" [register_of [$inst getName]] $depth ""]
        }
        return [list "logic output" [unit_of [$inst getName]] $depth ""]
    }
}

# Trace each hold buffer to its endpoints
puts "hold census: tracing hold buffers"
set endpoints_of {}
set endpoint_info {}
set endpoint_iterm {}
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getName] [[$inst getMaster] getName]] eq "hold_buffer"} { lappend hold_buffers $inst }
}
set buffer_ends {}
foreach inst $hold_buffers {
    set ends [net_endpoints [[$inst findITerm Y] getNet]]
    if {![llength $ends]} { fail "[$inst getName] reaches no endpoint" }
    dict set buffer_ends [$inst getName] $ends
}
puts "hold census: [llength $hold_buffers] hold buffers reach [dict size $endpoint_info] endpoints"

# List the endpoints with their worst hold slack over every mode and corner
# Where a register feeds a register, the capture clock's arrival less the
# launch clock's is listed too, with whether both hang on one clock net.
set slack_of {}
set endpoint_table [open $results_dir/hold_endpoints.tsv w]
puts $endpoint_table "endpoint\tunit\tkind\tregister\tslack_ps\tsource\tclock_offset_ps\tsame_clock_net"
dict for {end info} $endpoint_info {
    set object [expr {[string first / $end] >= 0 ? [get_pins $end] : [get_ports $end]}]
    if {[llength $object] != 1} { fail "no single pin for $end" }
    set slack [get_property $object slack_min]
    dict set slack_of $end $slack
    set source -
    set offset -
    set same -
    if {[dict exists $endpoint_iterm $end] && [lindex $info 1] in {"scan SI" "data D"}} {
        set iterm [dict get $endpoint_iterm $end]
        lassign [chain_source [$iterm getNet]] source_kind source depth driver
        if {$driver ne ""} {
            set capture [$iterm getInst]
            set offset [format %.2f [expr {[get_property [get_pins [$capture getName]/CLK] arrival_min] \
                - [get_property [get_pins [$driver getName]/CLK] arrival_min]}]]
            set same [expr {[[$capture findITerm CLK] getNet] eq [[$driver findITerm CLK] getNet] ? "yes" : "no"}]
        }
    }
    puts $endpoint_table [join [list $end {*}$info [format %.2f $slack] $source $offset $same] \t]
}
close $endpoint_table

# Time each hold buffer at the fast corner and class it by what it feeds
set buffer_table [open $results_dir/hold_buffers.tsv w]
puts $buffer_table "buffer\tstage\tmaster\tdelay_ps\tendpoints\tworst_slack_ps\tunit\tkind\tsource_kind\tsource\tdepth"
set buffer_delay {}
foreach inst $hold_buffers {
    set name [$inst getName]
    set ends [dict get $buffer_ends $name]
    set delay [expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
    dict set buffer_delay $name $delay
    set classes {}
    set worst 1e30
    foreach end $ends {
        lassign [dict get $endpoint_info $end] unit kind
        dict incr classes "$unit\t$kind"
        set worst [expr {min($worst, [dict get $slack_of $end])}]
    }
    set class [lindex [lsort -stride 2 -index 1 -integer -decreasing $classes] 0]
    if {[dict size $classes] > 1} { set class "[lindex [split $class \t] 0]\tseveral kinds" }
    lassign [chain_source [[$inst findITerm A] getNet]] source_kind source depth
    puts $buffer_table [join [list $name [dict get $stage_of $name] [[$inst getMaster] getName] [format %.2f $delay] \
        [llength $ends] [format %.2f $worst] $class $source_kind $source $depth] \t]
}
close $buffer_table

# Report the worst hold paths into each kind of endpoint
set paths_file $results_dir/hold_paths.txt
file delete $paths_file
foreach kind {"scan SI" "data D" "macro" "output port"} {
    set objects {}
    dict for {end info} $endpoint_info {
        if {![string match "$kind*" [lindex $info 1]]} continue
        lappend objects [expr {[string first / $end] >= 0 ? [get_pins $end] : [get_ports $end]}]
    }
    if {![llength $objects]} continue
    foreach scene {func_fast scan_shift_fast} {
        report_checks -path_delay min -to $objects -scene $scene -fields {slew cap} -digits 2 >> $paths_file
    }
}

# Measure power at TT with the activity of the drop estimate
# The workload's own activity comes from simulation in the sign-off and is not
# read here, so these figures rest on propagated port activity.
puts "hold census: power at TT"
set_mode func
set_power_activity -input_ports [get_ports fill_*] -activity 0.5 -duty 0.5
set_power_activity -input_ports [get_ports idx_*] -activity 0.125 -duty 0.5
report_power -scene func_typical > $results_dir/report_power.txt
set scene [sta::find_scene func_typical]
set micron [$block getDbUnitsPerMicron]
foreach kind $kinds {
    dict set cells $kind 0
    dict set area $kind 0.0
    dict set power $kind {0.0 0.0 0.0 0.0}
}
set buffer_cost {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind [$inst getName] [$master getName]]
    if {$kind in {fill_tap macro}} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set cell_power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    if {$kind eq "hold_buffer"} {
        dict set buffer_cost [$inst getName] [list $cell_area [lindex $cell_power 3]]
    }
    dict incr cells $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    set sum {}
    foreach total [dict get $power $kind] part $cell_power {
        lappend sum [expr {$total + $part}]
    }
    dict set power $kind $sum
}
set power_table [open $results_dir/power.tsv w]
puts $power_table "kind\tcells\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach kind $kinds {
    if {$kind in {fill_tap macro}} continue
    set milliwatts {}
    foreach part [dict get $power $kind] { lappend milliwatts [format %.4f [expr {1e3 * $part}]] }
    puts $power_table [join [list $kind [dict get $cells $kind] [format %.2f [dict get $area $kind]] {*}$milliwatts] \t]
}
close $power_table

# Count the buffers that a smaller margin would leave out
# A buffer is counted when its delay fits in the slack above the margin at
# every endpoint it feeds, and its delay is then taken from those endpoints.
# The loads and slews that a removal would change are not timed again.
set recovery_table [open $results_dir/recovery.tsv w]
puts $recovery_table "margin_ps\tremovable\tkept\tarea_um2\ttypical_mw"
set removable_list [open $results_dir/removable.tsv w]
puts $removable_list "margin_ps\tbuffer"
foreach margin {15 10 8 5 3 0} {
    set spare {}
    dict for {end slack} $slack_of {
        dict set spare $end [expr {$slack - $margin}]
    }
    set removable 0
    set saved_area 0.0
    set saved_power 0.0
    foreach name [lsort -dictionary [dict keys $buffer_ends]] {
        set delay [dict get $buffer_delay $name]
        set ends [dict get $buffer_ends $name]
        set room 1e30
        foreach end $ends { set room [expr {min($room, [dict get $spare $end])}] }
        if {$delay > $room} continue
        foreach end $ends { dict set spare $end [expr {[dict get $spare $end] - $delay}] }
        incr removable
        lassign [dict get $buffer_cost $name] cell_area cell_power
        set saved_area [expr {$saved_area + $cell_area}]
        set saved_power [expr {$saved_power + $cell_power}]
        puts $removable_list "$margin\t$name"
    }
    puts $recovery_table [join [list $margin $removable [expr {[llength $hold_buffers] - $removable}] \
        [format %.2f $saved_area] [format %.4f [expr {1e3 * $saved_power}]]] \t]
    puts "hold census: at a hold margin of $margin ps, $removable of [llength $hold_buffers] hold buffers could go"
}
close $recovery_table
close $removable_list
puts "hold census: tables written to $results_dir"
