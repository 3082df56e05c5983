# Estimate against extraction
source flow/common.tcl

set session $::env(CORRELATE_SESSION)
set result_dir $::env(CORRELATE_OUT)
file mkdir $result_dir

# Write the slack of every endpoint, setup at the slow corner and hold at the
# fast corner, ps. The path ends are read before any other query, which would
# free them.
proc write_endpoints {label} {
  set start [clock seconds]
  set handle [open $::result_dir/endpoints_$label.tsv w]
  puts $handle [join {check pin master mterm clock startpoint slack arrival required capture} \t]
  set count 0
  foreach {check delay scene} {setup max slow hold min fast} {
    set ends {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend ends [list [$end pin] [$end target_clk] [get_property $end startpoint] [$end slack] \
                      [$end data_arrival_time] [$end data_required_time] [$end target_clk_delay]]
    }
    foreach end $ends {
      lassign $end pin clock from slack arrival required capture
      set master ""
      set mterm ""
      if {![$pin is_top_level_port]} {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[[$iterm getInst] getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
      }
      set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
      set times [lmap value [list $slack $arrival $required $capture] { format %.3f [expr {$value * 1e12}] }]
      puts $handle [join [list $check [get_full_name $pin] $master $mterm $clock_name [get_full_name $from] {*}$times] \t]
    }
    incr count [llength $ends]
  }
  close $handle

  # Record how many drivers carry no parasitics, which must not change
  # between the timings.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "correlate: no annotation count in: $annotation"
  }
  set handle [open $::result_dir/endpoints_$label.tsv a]
  puts $handle "# unannotated\t$unannotated"
  close $handle
  puts "correlate: $label, $count path ends written, $unannotated drivers without parasitics, [expr {[clock seconds] - $start}] s"
}

# Write each signal and clock net's wire capacitance at the slow corner, fF.
proc write_net_caps {label} {
  set scene [sta::find_scene slow]
  set handle [open $::result_dir/nets_$label.tsv w]
  puts $handle [join {net kind ff} \t]
  foreach net [get_nets *] {
    set kind [string tolower [[sta::sta_to_db_net $net] getSigType]]
    if {$kind ni {signal clock}} continue
    set capacitance [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]]
    puts $handle [join [list [get_full_name $net] $kind $capacitance] \t]
  }
  close $handle
}

proc read_parasitics {path} {
  foreach corner {slow fast} { read_spef -corner $corner [string map [list CORNER $corner] $path] }
}

if {$session eq "estimate"} {
  # The global route that the flow timed, when its database holds the routed
  # netlist. Otherwise the routed database is routed globally again with the
  # global route stage's settings.
  set handle [open $result_dir/netlist.txt]
  set same [string equal [gets $handle] "same netlist"]
  close $handle
  set start [clock seconds]
  if {$same} {
    load_stage_corners 7_grt
  } else {
    load_stage_corners 8_route
  }
  set ::clock_tree_built 1
  set_parasitics
  set_routing_rules
  if {!$same} {
    # Drop the routed wires and guides in this session first: on run r30's
    # routed database a global route beside them left pins without a route
    # and read 95 ps more setup slack than the stage's own global route.
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      $net clearGuides
    }
    global_route -congestion_iterations 10 -allow_congestion
    puts "correlate: routed netlist routed globally again, [expr {[clock seconds] - $start}] s"
  }

  # Read the constraints on the estimate, as the global route stage does.
  estimate_parasitics -global_routing
  read_sdc constraints/flow.sdc
  check_constraints
  estimate_parasitics -global_routing -spef_file $result_dir/estimate_written.spef
  puts "correlate: estimate written, [expr {[clock seconds] - $start}] s"
  write_endpoints estimate_stage

  # The written estimate lacks the capacitance at pin nodes. Put it back, and
  # check that the file then times as the estimate itself.
  foreach corner {slow fast} {
    exec $::env(CORRELATE_PYTHON) scripts/correlate.py pin_caps $result_dir/estimate_written_$corner.spef \
      $result_dir/estimate_$corner.spef >@ stdout
  }
  read_parasitics $result_dir/estimate_CORNER.spef
  write_endpoints estimate_stage_spef

  # global route segments and the layer values
  grt::write_segments $result_dir/guides.txt
  set tech [ord::get_db_tech]
  set handle [open $result_dir/layers.tsv w]
  puts $handle [join {layer level ohm_per_um ff_per_um cut cut_ohm} \t]
  for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    lassign [est::dblayer_wire_rc $layer] resistance capacitance
    set cut [$layer getUpperLayer]
    set cut_name [expr {$cut eq "NULL" ? "" : [$cut getName]}]
    set cut_ohm [expr {$cut eq "NULL" ? 0 : [$cut getResistance]}]
    puts $handle [join [list [$layer getName] $level [expr {$resistance * 1e-6}] [expr {$capacitance * 1e9}] \
                          $cut_name $cut_ohm] \t]
  }
  puts $handle "# dbu_per_um\t[[ord::get_db_block] getDbUnitsPerMicron]"
  close $handle
  puts "correlate: estimate session done in [expr {[clock seconds] - $start}] s"

} elseif {$session eq "routed"} {
  set start [clock seconds]
  load_stage_corners 8_route
  set ::clock_tree_built 1
  set_parasitics
  set block [ord::get_db_block]

  # Extract as the ECO does, into the result folder.
  set ::out_dir $result_dir
  extract routed
  read_sdc constraints/flow.sdc
  check_constraints
  read_parasitics $result_dir/routed.spef
  puts "correlate: extracted, [expr {[clock seconds] - $start}] s"
  write_endpoints routed
  write_net_caps routed

  # The clock nets are those that the tree builders marked, which must be
  # exactly the nets that reach a clock pin in the timing graph.
  set marked {}
  set timed {}
  foreach net [get_nets *] {
    set name [[sta::sta_to_db_net $net] getName]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { dict set marked $name 1 }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[sta::is_clock $pin]} { dict set timed $name 1; break }
    }
  }
  set unmarked [lmap name [dict keys $timed] { if {[dict exists $marked $name]} continue; set name }]
  set untimed [lmap name [dict keys $marked] { if {[dict exists $timed $name]} continue; set name }]
  if {[llength $unmarked] || [llength $untimed]} {
    error "correlate: clock nets differ, [llength $unmarked] timed only ([lrange $unmarked 0 4]),\
      [llength $untimed] marked only ([lrange $untimed 0 4])"
  }
  set handle [open $result_dir/clock_nets.txt w]
  puts $handle [join [dict keys $marked] \n]
  close $handle
  puts "correlate: [dict size $marked] clock nets"

  # The estimate on the same constraints, then the estimate with the
  # extracted clock nets in place of their own.
  read_parasitics $result_dir/estimate_CORNER.spef
  write_endpoints estimate
  write_net_caps estimate
  foreach corner {slow fast} {
    exec $::env(CORRELATE_PYTHON) scripts/correlate.py merge $result_dir/estimate_$corner.spef \
      $result_dir/routed.spef $result_dir/clock_nets.txt $result_dir/clock_routed_$corner.spef >@ stdout
  }
  read_parasitics $result_dir/clock_routed_CORNER.spef
  write_endpoints clock_routed
  write_net_caps clock_routed

  # Extract again with every wire and via in a segment of its own, and sum
  # each layer's length, resistance and capacitance, coupling included.
  set extract_start [clock seconds]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -max_res 0 -no_merge_via_res
  set totals {}
  foreach net [$block getNets] {
    set kind [string tolower [$net getSigType]]
    set wire [$net getWire]
    if {$kind ni {signal clock} || $wire eq "NULL"} continue
    foreach segment [$net getRSegs] {
      set shape [$wire getShape [$segment getShapeId]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[[$via getBottomLayer] getUpperLayer] getName]
        set length 0
        set vias 1
      } else {
        set layer [[$shape getTechLayer] getName]
        set length [$shape getLength]
        set vias 0
      }
      set key [list $kind $layer]
      if {![dict exists $totals $key]} { dict set totals $key {0 0 0.0 0.0} }
      lassign [dict get $totals $key] sum_length sum_vias resistance capacitance
      dict set totals $key [list [expr {$sum_length + $length}] [expr {$sum_vias + $vias}] \
                              [expr {$resistance + [$segment getResistance 0]}] \
                              [expr {$capacitance + [$segment getCapacitance 0 1.0]}]]
    }
  }
  set um [$block getDbUnitsPerMicron]
  set handle [open $result_dir/routed_layers.tsv w]
  puts $handle [join {kind layer length_um vias ohm ff} \t]
  dict for {key entry} $totals {
    lassign $entry length vias resistance capacitance
    puts $handle [join [list {*}$key [expr {double($length) / $um}] $vias $resistance $capacitance] \t]
  }
  close $handle
  puts "correlate: routed layers summed, [expr {[clock seconds] - $extract_start}] s"
  puts "correlate: routed session done in [expr {[clock seconds] - $start}] s"

} else {
  error "correlate: unknown session $session"
}
