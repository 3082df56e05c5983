# Clock arrival report

proc is_register {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

# Find the registers behind or ahead of a net, through a few levels of logic.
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

# registers on port paths, which keep their clock
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [fanout_registers $net 6]
    } else {
      set registers [fanin_registers $net 6]
    }
    foreach inst $registers { dict set found [$inst getName] 1 }
  }
  return $found
}

# Move a clock pin one level up the tree, from its buffer's output to that
# buffer's input, and remove a buffer left without a load.
proc pull_in_clock_pin {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
  set upper [[$buffer findITerm A] getNet]
  if {$upper eq "NULL"} { return 0 }
  $iterm disconnect
  $iterm connect $upper
  set loads 0
  foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
  if {!$loads} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# registers that launch to or capture from a memory, through a few levels of logic
proc memory_partners {inst {depth 2}} {
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend registers {*}[fanin_registers $net $depth]
    } else {
      lappend registers {*}[fanout_registers $net $depth]
    }
  }
  lsort -unique $registers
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

# Write core_clk arrival at every register, the port registers and each memory.
proc write_clock_report {path} {
  set block [ord::get_db_block]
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

  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories $inst }
  }

  set handle [open $path w]
  puts $handle "core_clk arrival, ps, midway between early and late"
  foreach corner [dict keys $means] {
    puts $handle "\n$corner corner"
    puts $handle [format "  %-28s %5d  %s" "all registers" [llength $registers] [spread [dict get [arrivals $registers] $corner]]]
    foreach side {w e} {
      set pins [dict get $port_registers $side]
      puts $handle [format "  %-28s %5d  %s" "${side}_ port registers" [llength $pins] [spread [dict get [arrivals $pins] $corner]]]
    }
    set memory_pins [lmap inst $memories { get_pins [$inst getName]/clk }]
    puts $handle [format "  %-28s %5d  %s" "memory clock pins" [llength $memory_pins] [spread [dict get [arrivals $memory_pins] $corner]]]
    # Repair buffers stand between a memory and its registers, so look four
    # levels deep.
    foreach inst $memories {
      set own [dict get [arrivals [list [get_pins [$inst getName]/clk]]] $corner]
      set near [lmap register [memory_partners $inst 4] { get_pins [$register getName]/CLK }]
      if {![llength $near]} {
        puts $handle [format "    %-52s %6.1f, no register found within four levels" [$inst getName] $own]
        continue
      }
      set offset [expr {$own - [tcl::mathfunc::double [lindex [spread [dict get [arrivals $near] $corner]] 5]]}]
      puts $handle [format "    %-52s %6.1f, %+6.1f against its %d registers" [$inst getName] $own $offset [llength $near]]
    }
  }
  close $handle
}

# Hang each register that the tree builder left on a branch net, beside the
# branch's own buffers, on the nearest leaf buffer below that net. In run r30
# u_tx_stamp.s1_data[128], a w_ port register, sat alone on the net of a
# fifth-level buffer, a leaf buffer's delay ahead of every other register, and
# sign-off read its clock 64.3 ps before the port registers' mean at the slow
# corner, where 45.5 ps (5% of the period) are allowed.
proc leaf_buffers_below {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set branch 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match clkbuf_* [[$load getInst] getName]]} { set branch 1 }
      }
      if {$branch} { lappend queue $output } else { lappend leaves $inst }
    }
  }
  return $leaves
}

proc hang_branch_registers {{apply 1}} {
  set moved {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        incr buffers
      } elseif {[is_register $inst]} {
        lappend registers $iterm
      }
    }
    if {!$buffers || ![llength $registers]} continue
    set leaves [leaf_buffers_below $net]
    if {![llength $leaves]} continue
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best {}
      set nearest Inf
      foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $nearest} { set nearest $distance; set best $leaf }
      }
      set leaf [[$best findITerm Y] getNet]
      if {$apply} {
        $iterm disconnect
        $iterm connect $leaf
      }
      lappend moved [list [[$iterm getInst] getName] $net $leaf]
    }
  }
  return $moved
}
