# Global route
source flow/common.tcl
source flow/clock_report.tcl
source flow/memory_clock.tcl

load_stage_corners 6_cts
set ::clock_tree_built 1
set_parasitics

set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) { lappend dont_use {*}[get_lib_cells -quiet */$pattern] }
set_dont_use $dont_use

set report_dir $out_dir/reports
file mkdir $report_dir

# Route signals on M2 to M7 and clocks on M4 to M7. On M2 and M3 the clock
# wires' resistance moved the arrivals from the tree's estimate by enough to
# open about 100 ps of hold misses at the fast corner.
set_routing_rules

# Keep the result when overflow remains, so that the congestion report can
# be read. The extra rip-up passes take about a minute each on this block and
# are capped at ten.
set start [clock seconds]
global_route -congestion_report_file $report_dir/7_grt_congestion.rpt -congestion_iterations 10 \
  -allow_congestion -verbose
puts "grt: global route [expr {[clock seconds] - $start}] s"
if {![file exists $report_dir/7_grt_congestion.rpt]} {
  close [open $report_dir/7_grt_congestion.rpt w]
}

# Read the constraints on the routed estimate, so that the port budgets
# refer to the registers that are nearest the mean on real wires, as at
# sign-off, and estimate again for the loads that the constraints set.
estimate_parasitics -global_routing
read_sdc constraints/flow.sdc
check_constraints

# slack on the routed estimate, before repair
estimate_parasitics -global_routing
report_stage 7_grt_routed

# Repair setup on the routed estimate, rerouting only the nets that moved.
set start [clock seconds]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(FLOW_SLEW_MARGIN) -cap_margin $::env(FLOW_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_timing -setup -repair_tns 100 -max_passes 5
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental
puts "grt: setup repair [expr {[clock seconds] - $start}] s"

# Repair hold at both corners on the routed estimate, shift paths included,
# so that the routed ECO only trims what detailed routing changes.
set start [clock seconds]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -setup_margin $::env(FLOW_HOLD_SETUP_MARGIN) \
  -max_buffer_percent 10
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental
puts "grt: hold repair [expr {[clock seconds] - $start}] s"

# Insert diodes where the routed wires break the antenna rules.
set start [clock seconds]
repair_antennas -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
puts "grt: antenna repair [expr {[clock seconds] - $start}] s"

# slack on the routed estimate
estimate_parasitics -global_routing
report_stage 7_grt
set timing $report_dir/7_grt_timing.txt
report_tns -min -digits 1 >> $timing
foreach corner {slow fast} {
  set handle [open $timing a]
  puts $handle "hold, $corner corner"
  close $handle
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $timing
}
puts "7_grt: [exec cat $timing]"
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/7_grt_hold_paths.txt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 \
  > $report_dir/7_grt_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/7_grt_electrical.txt
write_clock_report $report_dir/7_grt_clock.txt
set handle [open $report_dir/7_grt_clock.txt a]
puts $handle "\nmemory branches against their registers"
puts $handle [branch_lines [memory_branch_offsets {estimate_parasitics -global_routing}]]
close $handle

save_stage 7_grt
