# Placement reports
source flow/common.tcl

load_stage 5_place
read_sdc constraints/func.sdc
set_parasitics
estimate_parasitics -placement

set report_dir $out_dir/reports
file mkdir $report_dir

# worst paths, slowest first
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 -format full_clock_expanded \
  > $report_dir/5_place_worst_path.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $report_dir/5_place_endpoints.txt

# summary
set summary $report_dir/5_place_summary.txt
report_tns -digits 1 > $summary
report_wns -digits 1 >> $summary
report_worst_slack -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
sta::redirect_file_append_begin $summary
report_design_area
report_cell_usage
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout > $report_dir/5_place_electrical.txt
puts [exec cat $summary]
