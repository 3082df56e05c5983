# Detailed route
source flow/common.tcl

load_stage 7_grt
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_ROUTE_THREADS)

# Route on the global route's guides, M2 to M7.
set_routing_rules
set start [clock seconds]
detailed_route -output_drc $report_dir/8_route_drc.rpt \
  -save_guide_updates -verbose 1
puts "route: detailed route [expr {[clock seconds] - $start}] s"

# The kit has no antenna diode, so the final wires are only checked.
check_antennas -report_file $report_dir/8_route_antenna.rpt
if {![design_is_routed]} { error "route: unrouted nets remain" }

# count what is left
set handle [open $report_dir/8_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "route: $violations routing violations left"
set handle [open $report_dir/8_route_summary.txt w]
puts $handle "routing violations $violations"
close $handle

save_stage 8_route
