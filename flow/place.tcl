# VAF placement

source flow/libraries.tcl
set results_dir $::env(RESULTS_DIR)

# Read the floorplan and both modes at speed, each as a scene of the slow corner
# The MBIST paths into the register files are held off by case analysis in the
# functional mode, so placement and repair must see the MBIST mode too.
file mkdir $results_dir
read_db $::env(FLOORPLAN_DIR)/floorplan.odb
read_sdc -mode func $constraints_dir/func.sdc
read_sdc -mode mbist $constraints_dir/mbist.sdc
define_scene func -mode func -liberty $liberty_files
define_scene mbist -mode mbist -liberty $liberty_files
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Bar flip-flops without a scan twin, latches and the weak sizes from repair
source flow/dont_use.tcl
bar_cells

# Raise the setup repair's effort where the grade asks for it
if {$setup_effort eq "high"} {
    raise_setup_effort
}

# Place globally, timing driven, against the tree still to come
puts "place: global placement"
global_placement -timing_driven -virtual_cts -density $placement_density

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Add the spare cells, which the next legalization places
source flow/spares.tcl

# Buffer the ports and the scan enable, then legalize
puts "place: port buffers and design repair"
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup, then legalize again
puts "place: timing repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Join new cells to the supplies
global_connect

# Refuse an SLVT share over the specification's 35% of cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "place: %d cells, %d of them SLVT (%.1f%%)" $cells $slvt $share]
if {$share > 35.0} {
    error [format "place: SLVT share %.1f%% is above 35%%" $share]
}

# Report setup over both modes
estimate_parasitics -placement
puts [format "place: setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Save the placement
write_db $results_dir/placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v
puts "place: written to $results_dir/placed.odb"
