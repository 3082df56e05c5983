# Fill, final views and timing
source flow/common.tcl
source flow/clock_report.tcl

load_stage_corners 9_eco_pins
set ::clock_tree_built 1
set report_dir $out_dir/reports
file mkdir $report_dir

# Swap the drivers of pins over the slew limit on the extracted wires to the
# SLVT flavour of the same cell. The flavours share one footprint and pin
# layout, so the routing stands. The load moves route every net again after
# the ECO's last repair, and in run r33 a 38-load net driven by an LVT BUFx10
# read 321.4 ps at FF at one pin against 320 ps. The wires are those that
# the load-move stage extracted, since an extraction here would drop the
# router's patch shapes from the saved database.
read_sdc constraints/flow.sdc
foreach corner {slow fast} { read_spef -corner $corner $out_dir/9_eco_pins.spef }
report_check_types -max_slew -violators -digits 2 > $report_dir/final_routed_slew.txt
set handle [open $report_dir/final_routed_slew.txt]
set swapped {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
  set driver [[[sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $swapped [$inst getName]] || ![regsub {_(R|L)$} $master _SL faster]} continue
  set target [[ord::get_db] findMaster $faster]
  if {$target eq "NULL"} continue
  $inst swapMaster $target
  dict set swapped [$inst getName] "$master to $faster for $name"
}
close $handle
dict for {name change} $swapped { puts "final: $name swapped from $change" }
puts "final: [dict size $swapped] drivers swapped to SLVT for slew"

# Fill the rows. Filler cells carry no pins, so the routing stands.
filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement -verbose
save_stage final

# Write the netlist without fill, taps and other cells that have no signal pin,
# and the DEF for streaming.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical_only [$master getName] }
  }
}
write_verilog $out_dir/final.v -remove_cells $physical_only
write_def $out_dir/final.def

# extract and time
extract final

# The flow's constraints, read on the extracted wires as sign-off reads
# them: the port budgets refer to the register that sign-off picks at the
# corner of each check. The wires are read again for the loads that the
# constraints set.
read_sdc constraints/flow.sdc
foreach corner {slow fast} { read_spef -corner $corner $out_dir/final.spef }
report_stage final
set timing $report_dir/final_timing.txt
report_tns -min -digits 1 >> $timing
foreach corner {slow fast} {
  set handle [open $timing a]
  puts $handle "hold, $corner corner"
  close $handle
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $timing
}
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/final_electrical.txt
write_clock_report $report_dir/final_clock.txt
sta::redirect_file_begin $report_dir/final_cells.txt
report_cell_usage
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
sta::redirect_file_end
