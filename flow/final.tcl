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
# router's patch shapes from the saved database. The constraints take the
# port budgets from the clock on these wires, as below.
foreach corner {slow fast} { read_spef -corner $corner $out_dir/9_eco_pins.spef }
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

# Swap the leaf buffers of late port registers to SLVT. In run r35 the leaves
# at the far end of one 75 um branch net put u_tx_stamp.s1_data[65] 45.5 ps
# after the port registers' mean at TT, against 45.45 ps. A swap that costs
# setup or hold below zero is taken back.
proc port_spread {pins} {
  set times [arrivals $pins]
  lmap corner [dict keys $times] {
    set values [dict get $times $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%s mean %.1f, latest %+.1f, earliest %+.1f" $corner $mean \
      [expr {[tcl::mathfunc::max {*}$values] - $mean}] [expr {[tcl::mathfunc::min {*}$values] - $mean}]
  }
}

lassign [::clock_arrival::measure core_clk] clock register_pins means
set core {}
foreach pin [dict keys $register_pins] { dict set core [get_full_name $pin] $pin }
set port_pins {}
dict for {name one} [port_registers] {
  set key [string map {\\ {}} $name]/CLK
  if {[dict exists $core $key]} { lappend port_pins [dict get $core $key] }
}
puts "final: [llength $port_pins] port registers on core_clk, [join [port_spread $port_pins] {; }]"

set times [arrivals $port_pins]
set leaves {}
foreach corner [dict keys $times] {
  set values [dict get $times $corner]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach pin $port_pins time $values {
    if {$time - $mean <= $::env(FLOW_PORT_SKEW_GUARD)} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set leaves [[$driver getInst] getName] [$driver getInst] }
  }
}

set faster 0
dict for {name leaf} $leaves {
  set master [[$leaf getMaster] getName]
  if {![regsub {_(R|L)$} $master _SL flavour]} continue
  set target [[ord::get_db] findMaster $flavour]
  if {$target eq "NULL"} continue
  $leaf swapMaster $target
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$setup < 0 || $hold < 0} {
    $leaf swapMaster [[ord::get_db] findMaster $master]
    puts [format "final: leaf %s kept, setup %.1f ps and hold %.1f ps in SLVT" $name $setup $hold]
    continue
  }
  incr faster
  puts [format "final: leaf %s swapped from %s to %s, setup %.1f ps, hold %.1f ps" $name $master $flavour $setup $hold]
}
puts "final: $faster leaf buffers swapped to SLVT, [join [port_spread $port_pins] {; }]"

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
