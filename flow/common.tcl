# Flow procedures

set_thread_count $::env(FLOW_THREADS)
set out_dir $::env(FLOW_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc read_views {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] { read_lef $lef }
  read_timing_views
}

# Read the standard cells first so that ps and fF are the session's units.
proc read_timing_views {} {
  suppress_message STA 1212
  foreach lib [concat $::env(FLOW_SS_LIBS) $::env(FLOW_REPAIR_LIBS) $::env(FLOW_MACRO_LIBS)] { read_liberty $lib }
}

proc load_stage {name} {
  read_db $::out_dir/$name.odb
  read_timing_views
}

# Time setup at the slow corner and hold at both. The installed fast view of
# the RVT simple gates is a later release whose XOR and XNOR arcs do not match
# the slow view's, so those cells keep their slow delays at the fast corner.
proc load_stage_corners {name} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners slow fast
  foreach lib [concat $::env(FLOW_SS_LIBS) $::env(FLOW_REPAIR_LIBS) $::env(FLOW_MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FLOW_FF_LIBS) $::env(FLOW_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  read_db $::out_dir/$name.odb
}

# Signals on FLOW_MIN_LAYER to FLOW_MAX_LAYER and clocks from
# FLOW_CLOCK_MIN_LAYER, with the global router's capacity adjustment.
proc set_routing_rules {} {
  set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) \
    -clock $::env(FLOW_CLOCK_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
  set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) $::env(FLOW_LAYER_ADJUST)
}

# Extract the routed wires, write them as NAME.spef and read them at both
# corners.
proc extract {name} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  foreach corner {slow fast} { read_spef -corner $corner $::out_dir/$name.spef }
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_wire_rc -clock -layer M5
}

# Fail on an unconstrained endpoint, a missing clock or a loop.
proc check_constraints {} {
  set problems [sta::check_timing_cmd 0 1 1 1 1 1 1]
  foreach problem $problems {
    puts "constraint problem: [lindex $problem 0]"
    foreach item [lrange $problem 1 20] { puts "  $item" }
  }
  if {[llength $problems]} { error "constraints are incomplete" }
  puts "constraints: check_setup clean"
}

proc report_stage {name} {
  set report_dir $::out_dir/reports
  file mkdir $report_dir
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/${name}_worst_paths.txt
  report_tns -digits 1 > $report_dir/${name}_timing.txt
  report_wns -digits 1 >> $report_dir/${name}_timing.txt
  report_worst_slack -max -digits 1 >> $report_dir/${name}_timing.txt
  sta::redirect_file_append_begin $report_dir/${name}_timing.txt
  report_design_area
  sta::redirect_file_end
  puts "$name: [exec cat $report_dir/${name}_timing.txt]"
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
}
