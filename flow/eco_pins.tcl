# Loads moved up their repeater trees, slow nets split and hold endpoints
# delayed, on the routed database
source flow/common.tcl
source flow/clock_report.tcl
source flow/eco_procs.tcl

# Start from the ECO round with the least total negative slack among those
# whose worst slack is within FLOW_ECO_PIN_TIE of the best. A load move can
# remove a round's worst path, and the ECO ranks its rounds by the worst
# alone (run r30: round 3 at -25.4 ps kept over round 4 at -25.5 ps, though
# round 4 failed on that one path only).
set rounds {}
set handle [open $out_dir/reports/9_eco_summary.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^round (\d+) worst (\S+) total (\S+)$} $line -> round worst total]} {
    lappend rounds [list $round $worst $total]
  }
}
close $handle
if {![llength $rounds]} { error "eco_pins: no round in the ECO summary" }
set best_worst [tcl::mathfunc::max {*}[lmap item $rounds { lindex $item 1 }]]
set start ""
foreach item $rounds {
  lassign $item round worst total
  if {$worst < $best_worst - $::env(FLOW_ECO_PIN_TIE)} continue
  if {$start eq "" || $total > $start_total} {
    set start $round
    set start_total $total
  }
}
puts "eco_pins: starting from ECO round $start (worst [lindex [lindex $rounds [expr {$start - 1}]] 1] ps, total $start_total ps)"
load_stage_corners 9_eco_round$start
set ::clock_tree_built 1
set_parasitics
set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

set_routing_rules

proc report_setup_hold {name} {
  set timing $::out_dir/reports/${name}_timing.txt
  report_tns -digits 1 > $timing
  report_wns -digits 1 >> $timing
  report_tns -min -digits 1 >> $timing
  report_wns -min -digits 1 >> $timing
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::out_dir/reports/${name}_worst_paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::out_dir/reports/${name}_hold_paths.txt
  puts "$name: [exec cat $timing]"
}

proc is_buffer {inst} {
  string match "BUFx*" [[$inst getMaster] getName]
}

proc inst_distance {a b} {
  set one [$a getBBox]
  set two [$b getBBox]
  set dx [expr {([$one xMin] + [$one xMax] - [$two xMin] - [$two xMax]) / 2.0}]
  set dy [expr {([$one yMin] + [$one yMax] - [$two yMin] - [$two yMax]) / 2.0}]
  expr {(abs($dx) + abs($dy)) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

extract 9_eco_pins_before
read_sdc constraints/flow.sdc
foreach corner {slow fast} { read_spef -corner $corner $out_dir/9_eco_pins_before.spef }
report_setup_hold 9_eco_pins_before

# Find the load pins on failing setup paths that a chain of buffers feeds
# from far away while a net earlier in the chain passes close by. The
# placement's repair buffers serve a cluster of loads, and a load that sits
# beside the tree's driver can be reached through two or three buffers and
# a detour of tens of um (run r30: the tx_merge data gate's enable, 260 ps).
# Buffers do not invert, so every net of the chain carries the same value.
set moves {}
set loads {}
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
foreach end $paths {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] eq "CLOCK"
        || [string match "clknet*" [[$iterm getNet] getName]]} continue
    set inst [$iterm getInst]
    set key [$inst getName]/[[$iterm getMTerm] getName]
    if {[is_buffer $inst] || [dict exists $moves $key]} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    # Walk up the chain, adding up the distance the signal travels from each
    # earlier driver to the pin, and take the net with the longest detour
    # against a short direct wire.
    set best_net $net
    set best_detour 0.0
    set travelled [inst_distance $inst [$driver getInst]]
    set below [$driver getInst]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set upper NULL
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} { set upper [$input getNet] }
      }
      if {$upper eq "NULL"} break
      set driver [$upper getFirstOutput]
      if {$driver eq "NULL"} break
      set travelled [expr {$travelled + [inst_distance $below [$driver getInst]]}]
      set below [$driver getInst]
      set direct [inst_distance $inst [$driver getInst]]
      set detour [expr {$travelled - $direct}]
      set added [expr {[dict exists $loads [$upper getName]] ? [dict get $loads [$upper getName]] : 0}]
      if {$direct < $::env(FLOW_ECO_PIN_DIRECT) && $detour > $::env(FLOW_ECO_PIN_DETOUR) && $detour > $best_detour && $added < 4} {
        set best_net $upper
        set best_detour $detour
        set best_direct $direct
      }
    }
    if {$best_net ne $net} {
      dict incr loads [$best_net getName]
      dict set moves $key [list $iterm $net $best_net $best_detour $best_direct]
    }
  }
}

# Split the nets still slow on the extracted wires and delay the endpoints
# short of the hold margin, as each ECO round does, since this stage routes
# every net again and its result goes to sign-off. Run r34's ECO kept its
# first round, which left net25002's 56 loads at 395 ps at the fast corner
# and u_tx_ecc.acc_plain[8]/SI at -0.5 ps of hold; this stage moved one load
# pin only, and sign-off read 352.5 ps and -0.16 ps on the same pins. The
# nets of a pin that moves, and the pin itself, are left alone.
set placed [inst_states]
global_route -start_incremental
set skip {}
dict for {name move} $moves {
  lassign $move iterm old new
  dict set skip [$old getName] 1
  dict set skip [$new getName] 1
}
puts "eco_pins: [split_slow_nets eco_pins_slew $skip] slow nets split"
set delayed 0
set ::slow_endpoints 0
set short 0
foreach endpoint [hold_endpoints $::env(FLOW_ECO_HOLD_MARGIN)] {
  lassign $endpoint pin hold setup slew
  if {[dict exists $moves [get_full_name $pin]]} continue
  set count [expr {int(ceil(($::env(FLOW_ECO_HOLD_MARGIN) - $hold) / $::env(FLOW_ECO_DELAY_FAST)))}]
  if {$setup < $::env(FLOW_ECO_SETUP_MARGIN) + $count * $::env(FLOW_ECO_DELAY_SLOW)} {
    puts [format "eco_pins: %s hold %.1f ps, no setup slack for %d delay buffers (%.1f ps)" [get_full_name $pin] $hold $count $setup]
    incr short
    continue
  }
  puts [format "eco_pins: %s hold %.1f ps, setup %.1f ps, %d delay buffers" [get_full_name $pin] $hold $setup $count]
  delay_endpoint $pin $count eco_pins_delay_[incr delayed] $slew
}
puts "eco_pins: $delayed endpoint delays ($::slow_endpoints of them halfway along a slow or long wire), $short endpoints without setup slack for one"

# Move the loads and route the nets that changed
set changed {}
dict for {name move} $moves {
  lassign $move iterm old new detour direct
  $iterm disconnect
  $iterm connect $new
  dict set changed [$old getName] $old
  dict set changed [$new getName] $new
  puts [format "eco_pins: %s moved from %s to %s, %.1f um from its driver, a detour of %.1f um saved" \
          $name [$old getName] [$new getName] $direct $detour]
}

# Hang registers left on branch nets on leaves. The tree stage does this
# too, so only a tree built before it did gets a move here (run r30). An
# input that the later clock leaves short of the hold margin gets delay
# buffers at its pin, as the ECO places them, counted from its slack and the
# clock's shift at the fast corner before the move (in run r30's layout the
# move alone left the scan input of u_tx_stamp.s1_data[128] at -6.7 ps).
set plans {}
foreach move [hang_branch_registers 0] {
  lassign $move name old new
  set inst [$block findInst $name]
  set clock_pin [get_pins "$name/CLK"]
  set sibling {}
  foreach iterm [$new getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      set sibling [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      break
    }
  }
  set shift 0.0
  if {$sibling ne ""} {
    set shift [expr {[lindex [dict get [arrivals [list $sibling]] fast] 0] - [lindex [dict get [arrivals [list $clock_pin]] fast] 0]}]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    set hold [expr {[get_property $pin slack_min] - $shift}]
    set setup [get_property $pin slack_max]
    if {$hold >= $::env(FLOW_ECO_HOLD_MARGIN)} continue
    set count [expr {int(ceil(($::env(FLOW_ECO_HOLD_MARGIN) - $hold) / $::env(FLOW_ECO_DELAY_FAST)))}]
    if {$setup < $::env(FLOW_ECO_SETUP_MARGIN) + $count * $::env(FLOW_ECO_DELAY_SLOW)} {
      puts [format "eco_pins: %s hold %.1f ps after the move, no setup slack for %d delay buffers (%.1f ps)" [get_full_name $pin] $hold $count $setup]
      continue
    }
    lappend plans [list $iterm $pin $count $hold $setup]
  }
}

set clock_moves [hang_branch_registers]
foreach move $clock_moves {
  lassign $move name old new
  dict set changed [$old getName] $old
  dict set changed [$new getName] $new
  puts "eco_pins: $name clock moved from [$old getName] to [$new getName]"
}

set delays 0
foreach plan $plans {
  lassign $plan iterm pin count hold setup
  set net [$iterm getNet]
  dict set changed [$net getName] $net
  for {set index 1} {$index <= $count} {incr index} {
    insert_buffer -buffer_cell $::env(FLOW_DELAY_BUFFER) -load_pins $pin -buffer_name eco_pins_hold_[incr delays]
    set added [$iterm getNet]
    dict set changed [$added getName] $added
  }
  puts [format "eco_pins: %s hold %.1f ps after the move, setup %.1f ps, %d delay buffers" [get_full_name $pin] $hold $setup $count]
}
legalize_new_cells $placed
set changed [dict merge $changed [changed_nets $placed]]
puts "eco_pins: [dict size $moves] load pins moved, [dict size $changed] nets changed"
global_route -end_incremental
puts "eco_pins: [cover_pins_with_guides [dict values $changed]] guides added at pins"
# Route every net again in detail on the kept guides. Routing the changed
# nets alone works only in the session whose router routed the rest: from a
# saved database the router takes every net again from its guides and runs
# into the kept wires (run r30: 2.4 million violations halfway through the
# first pass for 2 changed nets).
if {[dict size $changed] > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set drc $report_dir/9_eco_pins_drc.rpt
  set_thread_count $::env(FLOW_ROUTE_THREADS)
  detailed_route -output_drc $drc -verbose 1
  set_thread_count $::env(FLOW_THREADS)
  set violations [drc_count $drc]
  if {$violations > 0 || ![design_is_routed]} { error "eco_pins: $violations routing violations after the moves" }
  puts "eco_pins: every net routed again, no violation"
}

save_stage 9_eco_pins
check_antennas -report_file $report_dir/9_eco_pins_antenna.rpt
extract 9_eco_pins
report_setup_hold 9_eco_pins
