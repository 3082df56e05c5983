# Repair on the routed database
source flow/common.tcl
source flow/clock_report.tcl
source flow/memory_clock.tcl
source flow/eco_procs.tcl

load_stage_corners 8_route
set ::clock_tree_built 1
set_parasitics
set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) { lappend dont_use {*}[get_lib_cells -quiet */$pattern] }
set_dont_use $dont_use

set_routing_rules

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
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::out_dir/reports/${name}_worst_paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::out_dir/reports/${name}_hold_paths.txt
  puts "$name: [exec cat $timing]"
}

# Largest arrival of a clock rise at pin lower less that at pin upper, ps,
# over the clocks and corners that reach both.
proc clock_step {upper lower} {
  set late [::clock_arrival::at_vertex [lindex [$lower vertices] 0] rise]
  set early [::clock_arrival::at_vertex [lindex [$upper vertices] 0] rise]
  set step 0.0
  dict for {clock corners} $late {
    dict for {corner seconds} $corners {
      if {![dict exists $early $clock $corner]} continue
      set step [expr {max($step, ($seconds - [dict get $early $clock $corner]) * 1e12)}]
    }
  }
  return $step
}

# Pull in the launch registers of failing paths, one tree level each. A
# register on a port path keeps its clock, so a path into one gains only
# from an earlier launch. After run r21's second round the worst path
# (-18.3 ps) ran from u_replay.rd_bank, clocked at 510.4 ps, into
# e_tx_data[237], clocked at 478.2 ps. A register moves only where the
# paths into it keep the setup margin and two slow delay buffers' worth,
# and where each output pin stays hold-repairable once its clock comes
# earlier by the skipped buffer's largest delay over the corners: in run
# r26 the first round pulled in u_reorder.out_buf, and in the second its
# path into a reorder memory read -30.2 ps of hold at SS with no setup
# slack for a delay buffer.
proc pull_in_launches {ports} {
  set starts {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    dict set starts [get_full_name [get_cells -of_objects $start]] 1
  }
  set block [ord::get_db_block]
  set bound [expr {$::env(FLOW_ECO_SETUP_MARGIN) + 2 * $::env(FLOW_ECO_DELAY_SLOW)}]
  set pulled 0
  foreach name [dict keys $starts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_register $inst] || [dict exists $ports $name]} continue
    set slack Inf
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set pin_slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $pin_slack]} { set slack [expr {min($slack, $pin_slack)}] }
    }
    if {$slack < $bound} {
      puts [format "eco: launch %s kept, %.1f ps into it" $name $slack]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set step [clock_step [get_pins [[$driver getInst] getName]/A] [get_pins $name/CLK]]
    set repairable 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $hold] || ![string is double -strict $setup]} continue
      if {![hold_repairable $hold $setup $step]} {
        puts [format "eco: launch %s kept, %.1f ps of hold and %.1f of setup out of it, %.1f ps earlier" \
                $name $hold $setup $step]
        set repairable 0
      }
    }
    if {!$repairable} continue
    if {[pull_in_clock_pin $clock_pin]} {
      puts [format "eco: launch %s pulled in, %.1f ps into it" $name $slack]
      incr pulled
    }
  }
  return $pulled
}

# Extracted wires as routed. The constraints are read on them, so that the
# port budgets refer to the registers that sign-off picks, and the wires are
# read again for the loads that the constraints set.
extract 9_eco_routed
read_sdc constraints/flow.sdc
foreach corner {slow fast} { read_spef -corner $corner $out_dir/9_eco_routed.spef }
report_eco 9_eco_routed

# Each round repairs on extracted wires, routes the changed nets globally,
# routes every net again in detail on the kept guides and extracts again, so
# that every judgement uses the wires as routed.
set ports [port_registers]
set ranking {}
for {set round 1} {$round <= $::env(FLOW_ECO_ROUNDS)} {incr round} {
  set placed [inst_states]
  global_route -start_incremental

  # Skew the memories again on the extracted wires, where the register
  # tree's real wires have moved the registers against the memories (run
  # r10: 2 to 62 ps). A new delay buffer's short nets carry no parasitics
  # until the next extraction.
  puts "eco: memories skewed for setup\n[skew_memories $::env(FLOW_MEMORY_SKEW_TARGET) 4 1]"

  # slew and capacitance, the nets still slow on their extracted wires, then
  # setup to a margin that the new routes can take back. Setup repair only
  # sizes cells and swaps their threshold and pins: a net that it makes
  # carries no wire until the next extraction (EST-0027), and in run r17 a
  # clone that the round judged so took 92 ps once routed, on the worst
  # path at -58.0 ps.
  puts "eco: round $round, [pull_in_launches $ports] launch registers pulled in"
  repair_design -slew_margin $::env(FLOW_SLEW_MARGIN) -cap_margin $::env(FLOW_CAP_MARGIN)
  puts "eco: round $round, [split_slow_nets eco${round}_slew] slow nets split"
  repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_TARGET) -repair_tns 100 -max_passes 5 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal

  # hold, one buffer at each endpoint pin that has the setup slack for it
  set delayed 0
  set ::slow_endpoints 0
  set skipped 0
  foreach endpoint [hold_endpoints $::env(FLOW_ECO_HOLD_MARGIN)] {
    lassign $endpoint pin hold setup slew
    set count [expr {int(ceil(($::env(FLOW_ECO_HOLD_MARGIN) - $hold) / $::env(FLOW_ECO_DELAY_FAST)))}]
    if {$setup < $::env(FLOW_ECO_SETUP_MARGIN) + $count * $::env(FLOW_ECO_DELAY_SLOW)} {
      incr skipped
      continue
    }
    delay_endpoint $pin $count eco${round}_hold_[incr delayed] $slew
  }
  puts "eco: round $round, $delayed endpoint delays ($::slow_endpoints of them halfway along a slow or long wire), $skipped endpoints without setup slack for one"

  # Legalize only the new and resized cells.
  legalize_new_cells $placed

  set changed [changed_nets $placed]
  puts "eco: round $round, [dict size $changed] nets changed"

  # Route the changed nets globally. A round that changed few nets routes
  # only those again in detail, beside the kept wires of every other net:
  # routing every net again moves long-wire paths by tens of ps a round (run
  # r21's third round lost 11 ps on a path with no cell changed). On run
  # r20's database 80 changed nets routed so with none left after the
  # second pass, and 13 of 74,235 other nets got new wires. With thousands
  # of changed nets it does not converge (run r08's database with 3,114,
  # run r23 with 9,450: about two million violations halfway through the
  # first pass), so a larger round, and a local route that leaves any
  # violation or stops with an error, routes every net again in detail on
  # the kept guides.
  global_route -end_incremental
  puts "eco: round $round, [cover_pins_with_guides [dict values $changed]] guides added at pins"
  set drc $report_dir/9_eco_drc_round$round.rpt
  set local [expr {[dict size $changed] <= $::env(FLOW_ECO_LOCAL_NETS)}]
  set_thread_count $::env(FLOW_ROUTE_THREADS)
  if {$local} {
    dict for {net_name net} $changed {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    if {[catch {detailed_route -output_drc $drc -verbose 1} message]} {
      puts "eco: round $round, routing the changed nets alone stopped: $message"
      set local 0
    } elseif {[set left [drc_count $drc]] > 0 || ![design_is_routed]} {
      puts "eco: round $round, routing the changed nets alone left $left violations"
      set local 0
    } else {
      puts "eco: round $round, [dict size $changed] changed nets routed alone"
    }
  }
  if {!$local} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    # An incremental global route can leave a changed net with guides that
    # miss one of its pins, and the router then stops with DRT-0218 before
    # routing anything (run r30's second round, on a scan net of 3 pins).
    # Route every net globally again from the start, as the global routing
    # stage does, and route in detail once more.
    if {[catch {detailed_route -output_drc $drc -verbose 1} message]} {
      if {![string match "*DRT-0218*" $message]} { error $message }
      puts "eco: round $round, detailed routing stopped on the guides: $message"
      set_thread_count $::env(FLOW_THREADS)
      global_route -congestion_iterations 10 -allow_congestion
      set_thread_count $::env(FLOW_ROUTE_THREADS)
      detailed_route -output_drc $drc -verbose 1
      puts "eco: round $round, every net routed globally and in detail again"
    }
    puts "eco: round $round, every net routed again"
  }
  set_thread_count $::env(FLOW_THREADS)
  if {![design_is_routed]} { error "eco: unrouted nets remain after round $round" }

  # Save before extracting. Extraction drops the router's patch shapes, and
  # run r10, which saved after it, failed sign-off's routing and DRC checks
  # on the missing patches. The antennas are checked on the routes as saved.
  save_stage 9_eco_round$round
  check_antennas -report_file $report_dir/9_eco_antenna_round$round.rpt
  extract 9_eco_round$round
  report_eco 9_eco_round$round

  # Keep the best round. Detailed routing of every net moves long-wire
  # paths by tens of ps: in run r19 the worst setup path read -9.5 ps after
  # the second round and -36.9 ps after the third. A round ranks by its
  # worst slack over setup and hold, then by their total negative slack.
  set worst [expr {min([sta::worst_slack_cmd max], [sta::worst_slack_cmd min]) * 1e12}]
  set total [expr {([sta::total_negative_slack_cmd max] + [sta::total_negative_slack_cmd min]) * 1e12}]
  puts [format "eco: round %d, worst slack %.1f ps, total negative slack %.1f ps" $round $worst $total]
  if {$round == 1 || $worst > $best_worst || ($worst == $best_worst && $total > $best_total)} {
    set best $round
    set best_worst $worst
    set best_total $total
  }
  lappend ranking [format "round %d worst %.1f total %.1f" $round $worst $total]
  if {$worst >= 0} break
}
set rounds [expr {min($round, $::env(FLOW_ECO_ROUNDS))}]
puts "eco: round $best of $rounds kept"
file copy -force $out_dir/9_eco_round$best.odb $out_dir/9_eco.odb
file copy -force $report_dir/9_eco_drc_round$best.rpt $report_dir/9_eco_drc.rpt
file copy -force $report_dir/9_eco_antenna_round$best.rpt $report_dir/9_eco_antenna.rpt
file copy -force $out_dir/reports/9_eco_round${best}_timing.txt $out_dir/reports/9_eco_timing.txt

# count what is left
set violations [drc_count $report_dir/9_eco_drc.rpt]
puts "eco: $violations routing violations left"
set handle [open $report_dir/9_eco_summary.txt w]
puts $handle "rounds $rounds"
foreach line $ranking { puts $handle $line }
puts $handle "kept round $best"
puts $handle "routing violations $violations"
close $handle
