# VAF synthesis with gatesyn

lassign $argv output_dir macro_lib_dir
set rtl_files [lrange $argv 2 end]
if {$output_dir eq "" || $macro_lib_dir eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synthesis.tcl OUTPUT_DIR MACRO_LIB_DIR RTL_FILES.."
}
file mkdir $output_dir
set_thread_count 4

# Read the slow corner in three thresholds; RVT comes first and sets the units
puts "synthesis: reading the SS libraries (RVT, LVT, SLVT) and the register files"
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${threshold}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${threshold}_SS_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${threshold}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${threshold}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib
}

# Read the register files last, as copies without power
read_liberty $macro_lib_dir/fakeregfile_128x64.lib
read_liberty $macro_lib_dir/fakeregfile_64x64.lib

# Read the layers and cell outlines for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeregfile_64x64.lef

# Bar flip-flops without a scan twin, latches and scan cells
# The layout swaps every DFFHQN for its SDFH twin after the floorplan, so only
# those may carry state. The weak x1p and xp sizes stay barred as in the kit.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart only for the count, optimising across them
set_keep_hierarchy -all -across

# Read the design and the functional constraints, a grade's where one is given
puts "synthesis: reading [llength $rtl_files] RTL files"
read_rtl -top vaf {*}$rtl_files
link_design vaf
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
puts "synthesis: reading $constraints_dir/func.sdc"
read_sdc -read_dir /opt/signoff -read_dir constraints $constraints_dir/func.sdc

# Time port paths against the registers' clock where a grade asks for it
# Without a clock latency in the constraints, gatesyn's estimate lets a path
# from an input start up to the clock tree's delay later than the SDC says.
# The port budgets are counted from the registers' mean clock arrival, so no
# such time exists in layout: at 833 ps the estimate put shd_ready 229 ps late
# and met the head of the tag FIFO, which missed by 101 ps after placement.
# A latency of 1 ps counts the tree behind clock gates alone.
if {[info exists ::env(SYNTH_CLOCK_LATENCY)]} {
    puts "synthesis: clock latency $::env(SYNTH_CLOCK_LATENCY) ps at the registers"
    set_clock_latency $::env(SYNTH_CLOCK_LATENCY) [get_clocks {clk hclk}]
}

# Build for the core clock, keeping the inner stages for eqcheck
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}]
puts "synthesis: mapping at the slow corner, effort $effort"
synthesize -effort $effort -stages $output_dir/stages

# Write the netlist with unit paths in the instance names
write_netlist -flat -paths $output_dir/vaf.v
report_results > $output_dir/results.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/checks.txt
report_cell_usage -flat > $output_dir/cell_usage.txt
puts "synthesis: netlist written to $output_dir/vaf.v"

# Count cells by unit, the first module instance on each path, and by threshold
# Glue logic of the top counts as its own unit, and lanes add up under their unit.
set total 0
set slvt 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set master [get_property $cell ref_name]
    set unit top
    foreach level [split [string trimleft [get_full_name $cell] "\\"] /.] {
        if {[string match u_* $level]} { set unit $level; break }
    }
    dict incr unit_cells $unit
    incr total
    if {[string match *_SL $master]} { incr slvt }
}
if {$total == 0} {
    error "synthesis: no standard cells counted"
}
set report [open $output_dir/units.txt w]
puts $report [format "%-24s %8s" unit cells]
foreach {unit cells} [lsort -stride 2 -index 1 -integer -decreasing $unit_cells] {
    puts $report [format "%-24s %8d" $unit $cells]
}
puts $report [format "%-24s %8d" total $total]
set share [expr {100.0 * $slvt / $total}]
puts $report [format "slvt_cells %d of %d (%.1f%%)" $slvt $total $share]
close $report
puts [format "synthesis: %d cells, %d of them SLVT (%.1f%%)" $total $slvt $share]

# Refuse a netlist over the SLVT share of the specification
if {$share > 35.0} {
    puts "synthesis: SLVT share [format %.1f $share]% is above 35%"
    exit 1
}
