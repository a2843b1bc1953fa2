# Placed timing of one mode

source flow/libraries.tcl
set results_dir $::env(RESULTS_DIR)
set mode $::env(MODE)

# Read the placement under the mode's constraints
read_db $results_dir/placed.odb
read_sdc $constraints_dir/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Report setup slack, the worst ends and the worst paths
set reports_dir $results_dir/reports
file mkdir $reports_dir
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set text [format "timing: %s at SS, setup WNS %.1f ps, TNS %.1f ps" $mode $worst $total]
puts $text
set summary [open $reports_dir/place_${mode}_summary.txt w]
puts $summary $text
close $summary
report_checks -path_delay max -group_path_count 40 -format end > $reports_dir/place_${mode}_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/place_${mode}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_${mode}_electrical.txt
