# Kit views for the layout

source flow/settings.tcl

# Take a grade's settings and constraints where one is given
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_lib_dir build/lib
set_thread_count 6

# Read the technology, cells and register files
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# Read one corner in the three thresholds, the slow one unless CORNER names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set liberty_files {}
foreach threshold {RVT LVT SLVT} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_AO_${threshold}_${corner}_nldm_211120.lib.gz
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${threshold}_${corner}_nldm_220122.lib.gz
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_OA_${threshold}_${corner}_nldm_211120.lib.gz
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_${corner}_nldm_220123.lib
}

# Add the register files without power, whose typical view serves every corner
lappend liberty_files $macro_lib_dir/fakeregfile_128x64.lib $macro_lib_dir/fakeregfile_64x64.lib
foreach file $liberty_files {
    read_liberty $file
}
