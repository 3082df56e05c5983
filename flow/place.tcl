# Placement
source flow/common.tcl

load_stage 4_scan
read_sdc constraints/flow.sdc
set_parasitics
check_constraints

set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) { lappend dont_use {*}[get_lib_cells -quiet */$pattern] }
set_dont_use $dont_use

# timing-driven global placement
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $::env(FLOW_DENSITY) -pad_left 1 -pad_right 1
puts "place: global placement [expr {[clock seconds] - $start}] s"

# Buffer the data ports. Sign-off wants a buffer between every port and its
# logic, and the resizer skips clock ports and scan_en, which is under case
# analysis and gets its own tree with the clocks.
buffer_ports -inputs -outputs -buffer_cell $::env(FLOW_PORT_BUFFER)

# repair at the slow corner
estimate_parasitics -placement
report_stage 5_place_global
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_R/H
repair_design
set start [clock seconds]
repair_timing -setup -repair_tns 100 -max_passes 5
puts "place: timing repair [expr {[clock seconds] - $start}] s"

# Connect the supplies of the buffers that repair added, then legalize. No
# optimize_mirroring: it flipped 24,683 cells in run r13 and 24,682 in run
# r14 from the same netlist and scripts, and from that one cell on their
# clock trees differ. It gained 0.8% of wire length.
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 5_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/5_place_electrical.txt
sta::redirect_file_begin $out_dir/reports/5_place_cells.txt
report_cell_usage
sta::redirect_file_end

save_stage 5_place
write_verilog $out_dir/5_place.v
