# Flow settings by stage

# Floorplan
set utilization 0.52
set notch_share [expr {1.0 / 3.0}]
# Box edge held at release 1.2's outline, which both grades keep, rather than sized for the utilization
set die_box 174.15
set row_height 0.27
set site_width 0.054
set channel 18.36
set macro_halo 1.08
set request_strip 20.0
set tap_distance 25

# Power grid
set bump_pitch 50.0
set pad 20.0
set supply_volts 0.7
set m5_pitch 1.8
set m5_offset 0.3
set m5_width 0.12
set m5_spacing 0.072
set m6_pitch 2.7
set m7_pitch 5.4
set m8_width 1.8
set m8_spacing 1.0
set m8_pitch 6.0
set m9_width 1.8
set m9_spacing 1.0
set m9_pitch [expr {$bump_pitch / 8}]

# Placement
set placement_density 0.62

# Spare cells by group kind, with one TIEHI and one TIELO a group
# A converter group holds the gates of one component's change of the first
# stage (specification, section Size).
set spare_groups {
    general {INVx1 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 BUFx2 1 SDFHx1 1}
    converter {NAND2x1 9 NOR2x1 7 INVx1 3 AOI22x1 1 OAI22x1 1 XOR2x1 1}
}
set spare_units {ahb u_ahb_slave regfile u_regfile sequencer u_sequencer}
set spare_converters {0 {g_lane_back\[0\].u_convert} 1 {g_lane_back\[1\].u_convert}}
set spare_bins 8
set spare_density_groups 6

# Scan
set chain_count 16

# Clock trees and repair
set clock_skew 25
set setup_margin 10
set setup_effort normal

# Hold repair margins by stage: the largest optimism of each stage's
# parasitics against the sign-off's near the stage's worst endpoints, over
# the two layouts measured (make hold-correlation; the timing budget section
# of the specification). The clock tree stage repairs no hold.
set route_hold_margin 7.0
set eco_hold_margin 4.0

# Routing
set low_layer_adjustment 0.0
set high_layer_adjustment 0.0
set route_iterations 64
set fill_cells {}
foreach threshold {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$threshold
    }
}
