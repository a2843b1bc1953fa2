# Modes and corners for repair

source flow/libraries.tcl

# Read the fast corner beside the slow one
# The register files keep their one typical view in both corners.
set slow_liberty $liberty_files
set fast_liberty {}
foreach threshold {RVT LVT SLVT} {
    lappend fast_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${threshold}_FF_nldm_211120.lib.gz
    lappend fast_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${threshold}_FF_nldm_220122.lib.gz
    lappend fast_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${threshold}_FF_nldm_211120.lib.gz
    lappend fast_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${threshold}_FF_nldm_211120.lib.gz
    lappend fast_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_FF_nldm_220123.lib
}
foreach file $fast_liberty {
    read_liberty $file
}
lappend fast_liberty $macro_lib_dir/fakeregfile_128x64.lib $macro_lib_dir/fakeregfile_64x64.lib

# Read the constraints of every mode
# The scan enable and scan mode are left free in the shift mode. Shift paths
# behind the clock gates, whose test enable would stop the clock in the timer,
# then get hold repair, and the net to the gates' test enables gets its slew
# repaired, which it never gets while both are constant. Their own setup paths
# meet the crossing bounds with the tester's 4 ns input delay, which no real
# shift sees, so they are cut here.
proc read_modes {} {
    foreach mode {func mbist scan_shift} {
        read_sdc -mode $mode $::constraints_dir/$mode.sdc
    }
    set_mode scan_shift
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
    set_mode func
}

# Time each mode at both corners
proc define_scenes {} {
    upvar #0 slow_liberty slow fast_liberty fast
    foreach mode {func mbist scan_shift} {
        define_scene ${mode}_slow -mode $mode -liberty $slow
        define_scene ${mode}_fast -mode $mode -liberty $fast
    }
}
