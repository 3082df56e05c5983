# Clock tree
source flow/common.tcl

# The installed fast view of the RVT simple gates is a later release whose XOR
# and XNOR arcs differ from the slow view, so hold is repaired at the slow
# corner with the constraints' hold uncertainty.
load_stage 5_place
read_sdc constraints/func.sdc
set_parasitics
check_constraints

set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) { lappend dont_use {*}[get_lib_cells -quiet */$pattern] }
set_dont_use $dont_use

set block [ord::get_db_block]
set report_dir $out_dir/reports
file mkdir $report_dir

proc is_register {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

proc elapsed {start} {
  expr {[clock seconds] - $start}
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

# Collect the leaf nets of core_clk that pass no clock gate. A memory must
# never be put behind a gate, whose enable belongs to other registers.
set leaves {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    } elseif {[is_register $inst]} {
      incr sinks
    }
  }
  if {$sinks} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend leaves [list $net [[$iterm getInst] getLocation]] }
    }
  }
}
puts "cts: [llength $leaves] ungated leaf nets"

# Find the registers that launch to or capture from each memory, through at
# most two levels of logic.
proc fanin_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[fanin_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc fanout_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[fanout_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Hang each memory on the nearest ungated leaf, beside its own registers.
set partners {}
foreach name [dict keys $macros] {
  set inst [$block findInst $name]
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend registers {*}[fanin_registers $net 2]
    } else {
      lappend registers {*}[fanout_registers $net 2]
    }
  }
  dict set partners $name [lsort -unique [lmap register $registers { $register getName }]]

  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  lassign $best net distance
  $pin connect $net
  puts "cts: $name on [$net getName], [format %.1f [expr {$distance / 1000.0}]] um from its driver, [llength [dict get $partners $name]] registers"
}

# Legalize the tree and scan buffers.
global_connect
detailed_placement
check_placement -verbose

# Time against the built tree from here on.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
check_constraints
estimate_parasitics -placement
report_stage 6_cts_tree
report_worst_slack -min -digits 1
sta::redirect_file_begin $report_dir/6_cts_tree_cells.txt
report_cell_usage
sta::redirect_file_end

# repair setup, then hold
set start [clock seconds]
repair_timing -setup -repair_tns 100 -max_passes 5
puts "cts: setup repair [elapsed $start] s"
set start [clock seconds]
repair_timing -hold -max_buffer_percent 20
puts "cts: hold repair [elapsed $start] s"

# Connect the supplies of the new buffers, then legalize.
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# slack and cells
report_stage 6_cts
set timing $report_dir/6_cts_timing.txt
report_tns -min -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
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

# Measure clock arrival, midway between early and late, as the port budgets do.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
      dict for {corner seconds} $corners { dict lappend found $corner [expr {$seconds * 1e12}] }
    }
  }
  return $found
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "min %6.1f max %6.1f mean %6.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

lassign [::clock_arrival::measure core_clk] clock register_pins means
set registers [dict keys $register_pins]

set port_registers {}
foreach side {w e} {
  set cells {}
  foreach port [$block getBTerms] {
    if {![string match ${side}_* [$port getName]]} continue
    if {[$port getIoType] eq "INPUT"} {
      lappend cells {*}[fanout_registers [$port getNet] 3]
    } else {
      lappend cells {*}[fanin_registers [$port getNet] 3]
    }
  }
  dict set port_registers $side [lmap cell [lsort -unique $cells] { get_pins [$cell getName]/CLK }]
}

set handle [open $report_dir/6_cts_clock.txt w]
puts $handle "core_clk arrival, ps, midway between early and late"
foreach corner [dict keys $means] {
  puts $handle "\n$corner corner"
  puts $handle [format "  %-28s %5d  %s" "all registers" [llength $registers] [spread [dict get [arrivals $registers] $corner]]]
  foreach side {w e} {
    set pins [dict get $port_registers $side]
    puts $handle [format "  %-28s %5d  %s" "${side}_ port registers" [llength $pins] [spread [dict get [arrivals $pins] $corner]]]
  }
  set macro_pins [lmap name [dict keys $macros] { get_pins $name/clk }]
  puts $handle [format "  %-28s %5d  %s" "memory clock pins" [llength $macro_pins] [spread [dict get [arrivals $macro_pins] $corner]]]
  foreach name [dict keys $macros] {
    set own [dict get [arrivals [list [get_pins $name/clk]]] $corner]
    set near [lmap register [dict get $partners $name] { get_pins $register/CLK }]
    set offset [expr {$own - [tcl::mathfunc::double [lindex [spread [dict get [arrivals $near] $corner]] 5]]}]
    puts $handle [format "    %-52s %6.1f, %+6.1f against its %d registers" $name $own $offset [llength $near]]
  }
}
puts $handle "\ncells by threshold flavour: $flavours"
close $handle
puts [exec cat $report_dir/6_cts_clock.txt]

save_stage 6_cts
