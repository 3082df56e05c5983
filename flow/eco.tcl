# Repair on the routed database
source flow/common.tcl

load_stage_corners 8_route
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_parasitics
set report_dir $out_dir/reports
file mkdir $report_dir

set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) { lappend dont_use {*}[get_lib_cells -quiet */$pattern] }
set_dont_use $dont_use

# Extract the routed wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/9_eco_routed.spef
foreach corner {slow fast} { read_spef -corner $corner $out_dir/9_eco_routed.spef }

proc report_eco {name} {
  set timing $::out_dir/reports/${name}_timing.txt
  report_tns -digits 1 > $timing
  report_wns -digits 1 >> $timing
  report_tns -min -digits 1 >> $timing
  foreach corner {slow fast} {
    set handle [open $timing a]
    puts $handle "hold, $corner corner"
    close $handle
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $timing
  }
  report_check_types -max_slew -max_capacitance -violators > $::out_dir/reports/${name}_electrical.txt
  puts "$name: [exec cat $timing]"
}
report_eco 9_eco_routed

# note each cell's master
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, setup and hold with the extracted wires. New nets have no
# parasitics until the next extraction.
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) \
  -max_buffer_percent 10

# Delay each scan input by a fixed chain. The flow times func only, where the
# scan inputs are held by case analysis, and in shift they missed hold at
# their chain's first register by up to 80 ps at SS and 55 ps at FF (run r07).
set block [ord::get_db_block]
set scan_delays 0
foreach port [$block getBTerms] {
  if {![string match {scan_in*} [$port getName]]} continue
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set location [[[lindex $loads 0] getInst] getLocation]
  for {set count 0} {$count < $::env(FLOW_SCAN_IN_DELAYS)} {incr count} {
    set name scan_delay_[incr scan_delays]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_DELAY_BUFFER)] $name]
    set delayed [odb::dbNet_create $block ${name}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set loads [list [$buffer findITerm A]]
  }
}
puts "eco: $scan_delays delay buffers on the scan inputs"

# Legalize only the new and resized cells.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose

# Route every net again on fresh guides. Rerouting only the changed nets
# left the detailed router with over a million violations after a third of
# its first pass, while a full route of this block is clean in half an hour.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
  -clock $::env(FLOW_CLOCK_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) $::env(FLOW_LAYER_ADJUST)
global_route -congestion_report_file $report_dir/9_eco_congestion.rpt
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/9_eco_antenna.rpt
if {![design_is_routed]} { error "eco: unrouted nets remain" }

# count what is left
set handle [open $report_dir/9_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}]
puts "eco: $added cells added, $violations routing violations left"
set handle [open $report_dir/9_eco_summary.txt w]
puts $handle "cells added $added"
puts $handle "routing violations $violations"
close $handle

save_stage 9_eco
