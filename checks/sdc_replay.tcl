# Hand-off constraints in a plain timer

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# Read the kit's Liberty of this corner and the register files' typical view
foreach threshold {RVT LVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# Read the hand-off netlist, parasitics and constraints
read_verilog $views_dir/vaf.v
link_design vaf
read_spef $views_dir/vaf.spef
read_sdc $views_dir/sdc/${mode}_$corner.sdc

# Report the worst setup and hold
puts [format "views timing: %s %s plain constraints setup %.2f ps hold %.2f ps" \
    $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
