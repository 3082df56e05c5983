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

# Give each pin of the nets a guide on its own layer and the one above in
# every GCell that the pin reaches. A pin across a GCell edge can have its
# access point outside the guides that the incremental global route keeps,
# and the detailed router then stops with DRT-0218 before routing anything
# (runs r30 and r31: a hold buffer's input on scan net _06245_).
proc gcell_spans {lines low high limit} {
  set spans {}
  set index [expr {max(0, [lsearch -bisect -integer $lines $low])}]
  for {} {$index < [llength $lines]} {incr index} {
    set start [lindex $lines $index]
    if {$start >= $high} break
    set end [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $limit}]
    lappend spans [list $start $end]
  }
  return $spans
}

proc cover_pins_with_guides {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set added 0
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach iterm [$net getITerms] {
      set layer NULL
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {$layer eq "NULL"} { set layer [$shape getTechLayer] }
        }
      }
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
      set pin [$iterm getBBox]
      foreach xspan [gcell_spans $xs [$pin xMin] [$pin xMax] [$die xMax]] {
        foreach yspan [gcell_spans $ys [$pin yMin] [$pin yMax] [$die yMax]] {
          lassign $xspan x0 x1
          lassign $yspan y0 y1
          set covered 0
          foreach guide $guides {
            lassign $guide name gx0 gy0 gx1 gy1
            if {$name eq [$layer getName] && $gx0 <= $x0 && $gy0 <= $y0 && $gx1 >= $x1 && $gy1 >= $y1} { set covered 1 }
          }
          if {$covered} continue
          foreach level [list $layer $above] {
            if {$level eq "NULL"} continue
            odb::dbGuide_create $net $level $level [odb::new_Rect $x0 $y0 $x1 $y1] 0
            lappend guides [list [$level getName] $x0 $y0 $x1 $y1]
            incr added
          }
        }
      }
    }
  }
  return $added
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
