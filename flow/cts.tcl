# Clock tree
source flow/common.tcl
source flow/clock_report.tcl
source flow/memory_clock.tcl

load_stage_corners 5_place
read_sdc constraints/flow.sdc
set_parasitics
check_constraints

set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) { lappend dont_use {*}[get_lib_cells -quiet */$pattern] }
set_dont_use $dont_use

set block [ord::get_db_block]
set report_dir $out_dir/reports
file mkdir $report_dir

proc elapsed {start} {
  expr {[clock seconds] - $start}
}

# Walk a clock net down through the tree's buffers to its sinks.
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# core_clk arrival at a pin at the slow corner, ps, midway between early and late
proc slow_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr {[dict get $times core_clk slow] * 1e12}
}

proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [slow_arrival $iterm]}] }
  expr {$sum / max(1, [llength $iterms])}
}

# Put a buffer between a clock pin and its net, at the pin's cell.
proc delay_clock_pin {iterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_DELAY_BUFFER)] $name]
  set net [$iterm getNet]
  set delayed [odb::dbNet_create $block ${name}_clk]
  $delayed setSigType CLOCK
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# Buffer scan_en. Case analysis makes the net constant, and repair_design skips
# constant nets, so the case is lifted for the repair and set again afterwards.
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set scan_nets 0
set scan_drivers {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  incr scan_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    } else {
      incr loads
    }
  }
  lappend scan_drivers $loads
}
puts "cts: scan_en tree of [expr {$scan_nets - 1}] buffers, largest fanout [tcl::mathfunc::max {*}$scan_drivers], [elapsed $start] s"

# Take the memories off the clock. Left on, the tree builder gives them a
# macro tree of their own, clocked well ahead of the registers around them.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macros [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [dict size $macros] memory clock pins disconnected"

# build the tree
set start [clock seconds]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels -apply_ndr none
puts "cts: tree built in [elapsed $start] s"

# Hang registers left on branch nets on leaves
set moved [hang_branch_registers]
puts "cts: [llength $moved] registers moved from branch nets to leaves"
foreach move $moved {
  lassign $move name old new
  puts "  $name from [$old getName] to [$new getName]"
}

# Propagate the clocks to measure the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the clock gates and the ungated registers of core_clk.
set ungated {}
set gates {}
foreach iterm [clock_sinks [[$block findBTerm core_clk] getNet]] {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    lappend ungated $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set target [mean_arrival $ungated]
puts [format "cts: %d ungated registers at %.1f ps, %d clock gates" [llength $ungated] $target [llength $gates]]

# Delay the gates whose registers are early. The tree builder clocks the gates
# on a short tree of their own, so the registers behind them arrive well ahead
# of the ungated ones, and a late gate clock also eases the gating checks.
proc gated_registers {gate} {
  lmap iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
    if {![is_register [$iterm getInst]]} continue
    set iterm
  }
}

# Pull in the gates whose registers are late. In run r13 the 256 registers
# behind u_reorder.u_stage_gate arrived 36.9 ps after the ungated ones at
# this stage, and its port registers 54.2 ps after the mean of all registers
# on the final layout, where sign-off allows 45.5 ps (5% of the period).
proc pull_in_gate {gate} {
  pull_in_clock_pin [$gate findITerm CLK]
}

proc gate_offset {gate target} {
  expr {$target - [mean_arrival [gated_registers $gate]]}
}

# Each round pulls in the gates whose registers are more than twice the bound
# late and gives one delay buffer to those more than the bound early. A
# buffer that leaves its gate further from the ungated registers than before
# is taken out again, and a gate moves in one direction only. The delay
# buffers were counted at 35 ps each before, and at the tree stage of the
# first run of commit 0964183 the 256 registers behind
# u_rx_syndrome.u_in_gate ended 52.3 ps late behind two of them.
set start [clock seconds]
set pulled 0
set delays 0
set undone 0
set direction {}
for {set round 0} {$round < 6} {incr round} {
  set moved 0
  set trials {}
  foreach gate $gates {
    set name [$gate getName]
    set offset [gate_offset $gate $target]
    if {$offset < -2 * $::env(FLOW_GATE_BALANCE) && [dict get [dict merge [list $name pull] $direction] $name] eq "pull"} {
      if {[pull_in_gate $gate]} {
        dict set direction $name pull
        incr pulled
        incr moved
      }
    } elseif {$offset > $::env(FLOW_GATE_BALANCE) && [dict get [dict merge [list $name delay] $direction] $name] eq "delay"} {
      delay_clock_pin [$gate findITerm CLK] clock_delay_[incr delays]
      dict set direction $name delay
      dict set trials $name $offset
      incr moved
    }
  }
  if {!$moved} break
  estimate_parasitics -placement
  set taken 0
  dict for {name before} $trials {
    set gate [$block findInst $name]
    if {abs([gate_offset $gate $target]) > abs($before)} {
      pull_in_gate $gate
      dict set direction $name settled
      incr undone
      incr taken
    }
  }
  if {$taken} { estimate_parasitics -placement }
}
puts "cts: $pulled clock gates pulled in one level, [expr {$delays - $undone}] delay buffers ahead of clock gates ($undone taken out again), [elapsed $start] s"
set gate_report {}
foreach gate $gates {
  set registers [gated_registers $gate]
  lappend gate_report [format "    %-44s %4d registers %+6.1f ps" [$gate getName] [llength $registers] \
    [expr {[mean_arrival $registers] - $target}]]
}

# Give each memory bank a clock branch of its own. Hung on the nearest leaf
# of the register tree, the reorder memories stood up to 217 um from their
# feed and arrived 61 to 143 ps after their registers on the final layout
# (run r08). A branch is fed from beside the clock pin, so its repeaters set
# a known early arrival and delay buffers ahead of the bank's driver bring it
# to the mean arrival of the registers that launch to and capture from the
# bank.
set start [clock seconds]
build_memory_branches [dict keys $macros]
set branch_report [tune_memory_branches {estimate_parasitics -placement} $::env(FLOW_MEMORY_CLOCK_TOLERANCE) 12]
puts "cts: memory branches against their registers, [elapsed $start] s"
puts $branch_report

# Legalize the tree and scan buffers.
global_connect
detailed_placement
check_placement -verbose

# Time against the built tree from here on.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
check_constraints
estimate_parasitics -placement
report_stage 6_cts_tree
report_worst_slack -min -digits 1
sta::redirect_file_begin $report_dir/6_cts_tree_cells.txt
report_cell_usage
sta::redirect_file_end

# Skew the worst setup endpoints. The tree spreads the registers' arrivals
# over about 135 ps at the slow corner (run r10), and its worst setup path
# lost 92 ps of the period to a capture register clocked 92 ps ahead of its
# launch. A register that captures a failing path gets delay buffers at its
# own clock pin, as many as the paths that it launches leave setup slack
# for. Registers on port paths keep their clock, which the port budgets
# count from, and hold repair below covers the later capture.
proc skew_endpoints {ports round} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    lappend ends [list [get_full_name [get_cells -of_objects $pin]] [expr {[$end slack] * 1e12}]]
  }
  set block [ord::get_db_block]
  set skewed 0
  foreach end [lsort -unique -index 0 $ends] {
    lassign $end name slack
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_register $inst] || [dict exists $ports $name]} continue
    set launch Inf
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set out [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $out]} { set launch [expr {min($launch, $out)}] }
    }
    set count [expr {min($::env(FLOW_SKEW_MAX_BUFFERS), int(ceil(-$slack / $::env(FLOW_SKEW_DELAY))))}]
    if {$launch ne "Inf"} {
      set count [expr {min($count, int(floor(($launch - $::env(FLOW_SKEW_MARGIN)) / $::env(FLOW_ECO_DELAY_SLOW))))}]
    }
    if {$count <= 0} continue
    for {set index 1} {$index <= $count} {incr index} {
      delay_clock_pin [$inst findITerm CLK] clock_skew_${round}_[incr skewed]_$index
    }
  }
  return $skewed
}

set start [clock seconds]
puts "cts: memories skewed for setup\n[skew_memories $::env(FLOW_MEMORY_SKEW_TARGET) 4]"
estimate_parasitics -placement
puts "cts: memory skew [elapsed $start] s"
report_worst_slack -max -digits 1

set start [clock seconds]
set ports [port_registers]
set skewed 0
for {set round 1} {$round <= 2} {incr round} {
  set moved [skew_endpoints $ports $round]
  estimate_parasitics -placement
  incr skewed $moved
  if {!$moved} break
}
puts "cts: $skewed registers skewed later, [dict size $ports] port registers kept, [elapsed $start] s"
report_worst_slack -max -digits 1

# repair setup, then hold
set start [clock seconds]
repair_timing -setup -repair_tns 100 -max_passes 5
puts "cts: setup repair [elapsed $start] s"
set start [clock seconds]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 20
puts "cts: hold repair [elapsed $start] s"

# Connect the supplies of the new buffers, then legalize, without mirroring
# as at placement.
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# slack and cells
report_stage 6_cts
set timing $report_dir/6_cts_timing.txt
report_tns -min -digits 1 >> $timing
foreach corner {slow fast} {
  set handle [open $timing a]
  puts $handle "hold, $corner corner"
  close $handle
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $timing
}
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $report_dir/6_cts_hold_paths.txt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 \
  > $report_dir/6_cts_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/6_cts_electrical.txt
sta::redirect_file_begin $report_dir/6_cts_cells.txt
report_cell_usage
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
sta::redirect_file_end

# Count the threshold flavours.
set flavours {}
foreach inst [$block getInsts] {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  if {[info exists flavour]} { dict incr flavours $flavour; unset flavour }
}

# clock arrival at the registers, ports and memories
write_clock_report $report_dir/6_cts_clock.txt
set handle [open $report_dir/6_cts_clock.txt a]
puts $handle "\nmemory branches against their registers"
puts $handle [branch_lines [memory_branch_offsets {estimate_parasitics -placement}]]
puts $handle "\nclock gates against the ungated registers, slow corner"
puts $handle [join $gate_report \n]
puts $handle "\ncells by threshold flavour: $flavours"
close $handle
puts [exec cat $report_dir/6_cts_clock.txt]

save_stage 6_cts
