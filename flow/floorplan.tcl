# VAF floorplan

source flow/libraries.tcl
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir

# Read the synthesized netlist
puts "floorplan: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design vaf

# Add up cells and macros, each flip-flop at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the L for the target utilization, the notch a share of the bounding box
# The bank row (four mirrored pairs around their channels) and the request
# strip on the south edge set the least width. Every edge lies on the row
# height, which is a multiple of the site width.
set grid $row_height
set target_area [expr {($cell_area + $macro_area) / $utilization}]
set box [expr {$grid * ceil(sqrt($target_area / (1.0 - $notch_share)) / $grid)}]
set bank_row [expr {4 * (2 * 8.36 + $channel)}]
if {$box < $bank_row + $request_strip} {
    puts "floorplan: box raised from $box um to fit the bank row"
    set box [expr {$grid * ceil(($bank_row + $request_strip) / $grid)}]
}
if {$die_box ne ""} {
    puts "floorplan: box held at $die_box um, from $box um"
    set box $die_box
}
set notch [expr {$grid * round($box * sqrt($notch_share) / $grid)}]
set arm [expr {$box - $notch}]
set l_area [expr {$box * $box - $notch * $notch}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: box %.2f um, notch %.2f um, arms %.2f um, L %.1f um2, utilization %.1f%%" \
    $box $notch $arm $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# Make the L-shaped die and core, rows only inside the L
# The core stops one row short of every horizontal edge. The supply rails on a
# row edge, and the cells' own gate and fin shapes, reach up to 23 nm beyond it,
# so rows on the die's edge would put metal outside the outline.
set outline [list 0 0 $box 0 $box $arm $arm $arm $arm $box 0 $box]
set core_arm [expr {$arm - $grid}]
set core_top [expr {$box - $grid}]
set core_outline [list 0 $grid $box $grid $box $core_arm $arm $core_arm $arm $core_top 0 $core_top]
initialize_floorplan -die_area $outline -core_area $core_outline -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Route signals on M2 to M7 and clocks on M4 to M7, leaving M8 and M9 to the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the macros
source flow/macros.tcl

# Insert taps in every row piece, endcaps at row ends
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/tap_check.tcl

# Build the power grid from the bump plan
source flow/power_grid.tcl

# Place the pins by interface, clear of the straps
source flow/pins.tcl

# Swap flip-flops for their scan twins
source flow/scan_swap.tcl

# Save the floorplan
write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
puts "floorplan: written to $results_dir/floorplan.odb"
