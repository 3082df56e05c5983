# Memory clock branches

# core_clk arrival at a pin, ps, midway between early and late
proc corner_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr {[dict get $times core_clk $corner] * 1e12}
}

proc mean_pin_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [corner_arrival $pin $corner]}] }
  expr {$sum / max(1, [llength $pins])}
}

# Bank of a memory instance: reorder and replay by bank, the delay macros alone.
proc memory_bank {name} {
  if {![regexp {^(u_[a-z_]+)\.g_(bank|macro)\\?\[([0-9]+)\\?\]} $name -> unit kind index]} {
    error "memory clock: no bank in instance name $name"
  }
  return ${unit}_$index
}

proc make_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$buffer eq "NULL"} { error "memory clock: cannot create $name of $master" }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc make_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Move a point out of any macro, to the nearer side, with the halo kept clear.
proc clear_of_macros {x y} {
  set halo [expr {int(($::env(FLOW_MACRO_HALO) + 1) * 1000)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    if {$x < $left || $x > $right || $y < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
    set x [expr {$x - $left < $right - $x ? $left - 1000 : $right}]
  }
  list $x $y
}

# Put a delay buffer ahead of a memory driver.
proc add_branch_delay {driver} {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set net [$input getNet]
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] [$driver getName]_delay_*]]
  set name [$driver getName]_delay_[incr count]
  while {[$block findInst $name] ne "NULL"} { set name [$driver getName]_delay_[incr count] }
  lassign [$driver getLocation] x y
  set buffer [make_clock_buffer $::env(FLOW_DELAY_BUFFER) $name [expr {$x - 1000}] $y]
  set delayed [make_clock_net ${name}_clk]
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $input connect $delayed
}

# Take out the delay buffer next to a memory driver, if it has one.
proc remove_branch_delay {driver} {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set delayed [$input getNet]
  foreach iterm [$delayed getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    if {![string match [$driver getName]_delay_* [$buffer getName]]} { return 0 }
    set net [[$buffer findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
    $input connect $net
    return 1
  }
  return 0
}

# Offset of each memory driver's memories from the mean arrival of their
# registers at both corners, ps, as a dict of driver to {slow fast line}.
proc memory_branch_offsets {estimate} {
  set block [ord::get_db_block]
  {*}$estimate
  sta::worst_slack_cmd max
  set offsets {}
  foreach driver [$block getInsts] {
    if {![string match clkbuf_memory_* [$driver getName]]} continue
    set memories {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend memories [$iterm getInst] }
    }
    if {![llength $memories]} continue
    set memory_pins [lmap inst $memories { get_pins [$inst getName]/clk }]
    set registers {}
    foreach inst $memories { lappend registers {*}[memory_partners $inst 4] }
    set register_pins [lmap register [lsort -unique $registers] { get_pins [$register getName]/CLK }]
    set line [format "  %-28s %d memories, %4d registers" [$driver getName] [llength $memories] [llength $register_pins]]
    set offset {}
    foreach corner {slow fast} {
      lappend offset [expr {[mean_pin_arrival $memory_pins $corner] - [mean_pin_arrival $register_pins $corner]}]
      append line [format ", %s %+6.1f ps" $corner [lindex $offset end]]
    }
    dict set offsets [$driver getName] [list {*}$offset $line]
  }
  return $offsets
}

# Add or take out delay buffers where a memory is off by more than the
# tolerance on the mean of the two corners. The branch has fewer and smaller
# stages than the register tree, so its delay falls further at the fast
# corner, and balancing the mean puts the two corners on either side of the
# registers. Returns the number of memory drivers changed.
proc adjust_memory_branches {offsets tolerance} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name offset} $offsets {
    lassign $offset slow fast
    set driver [$block findInst $name]
    set late [expr {($slow + $fast) / 2}]
    if {$late < -$tolerance} {
      for {set count [expr {max(1, round(-$late / 15.0))}]} {$count > 0} {incr count -1} {
        add_branch_delay $driver
      }
      incr changed
    } elseif {$late > $tolerance && [remove_branch_delay $driver]} {
      incr changed
    }
  }
  return $changed
}

proc branch_lines {offsets} {
  join [lmap {name offset} $offsets { lindex $offset 2 }] \n
}

# Tune on one estimate until no memory driver moves, then report.
proc tune_memory_branches {estimate tolerance rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    if {![adjust_memory_branches [memory_branch_offsets $estimate] $tolerance]} break
  }
  branch_lines [memory_branch_offsets $estimate]
}

# Build one branch for each bank: a driver in the bank's pin gap, fed from a
# buffer beside the clock pin through repeaters along the central channel.
proc build_memory_branches {macros} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set channel_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set step [expr {int($::env(FLOW_MEMORY_CLOCK_STEP) * 1000)}]

  # root tap beside the clock pin
  set root_net [[$block findBTerm core_clk] getNet]
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_y [expr {[$core yMin] + 2000}]
  set root [make_clock_buffer $::env(FLOW_MEMORY_CLOCK_BUFFER) clkbuf_memory_root {*}[clear_of_macros $root_x $root_y]]
  set root_out [make_clock_net clknet_memory_root]
  [$root findITerm A] connect $root_net
  [$root findITerm Y] connect $root_out

  set banks {}
  foreach name $macros { dict lappend banks [memory_bank $name] $name }
  set repeaters 0
  dict for {bank names} $banks {
    # the clock pin nearest the bank's middle, and the gap beside it
    set pins [lmap name $names { [$block findInst $name] findITerm clk }]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      set box [$pin getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle_x [expr {$sum_x / [llength $pins]}]
    set middle_y [expr {$sum_y / [llength $pins]}]
    set nearest ""
    foreach pin $pins {
      set box [$pin getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle_x)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $pin $distance] }
    }
    set box [[lindex $nearest 0] getBBox]
    lassign [clear_of_macros [expr {([$box xMin] + [$box xMax]) / 2}] $middle_y] gap_x gap_y

    # repeaters up from the root, along the channel, then into the gap
    set points {}
    foreach {from_x from_y to_x to_y} [list $root_x $root_y $root_x $channel_y $root_x $channel_y $gap_x $channel_y \
                                             $gap_x $channel_y $gap_x $gap_y] {
      set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      for {set at $step} {$at < $length} {incr at $step} {
        set fraction [expr {double($at) / $length}]
        lappend points [list [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}]]
      }
    }
    set net $root_out
    foreach point $points {
      set name clkbuf_memory_repeater_[incr repeaters]
      set buffer [make_clock_buffer $::env(FLOW_MEMORY_CLOCK_REPEATER) $name {*}[clear_of_macros {*}$point]]
      [$buffer findITerm A] connect $net
      set net [make_clock_net ${name}_clk]
      [$buffer findITerm Y] connect $net
    }

    # bank driver
    set driver [make_clock_buffer $::env(FLOW_MEMORY_CLOCK_BUFFER) clkbuf_memory_$bank $gap_x $gap_y]
    [$driver findITerm A] connect $net
    set bank_net [make_clock_net clknet_memory_$bank]
    [$driver findITerm Y] connect $bank_net

    # A driver at each memory's clock pin. Driven straight from the bank
    # driver, the memories of a bank spread by about 50 ps along its wire
    # (run r10), and each driver's delay is now tuned alone.
    set index 0
    foreach pin $pins {
      set box [$pin getBBox]
      lassign [clear_of_macros [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
      set name clkbuf_memory_${bank}_[incr index]
      set buffer [make_clock_buffer $::env(FLOW_MEMORY_CLOCK_REPEATER) $name $x $y]
      [$buffer findITerm A] connect $bank_net
      set net [make_clock_net clknet_memory_${bank}_$index]
      [$buffer findITerm Y] connect $net
      $pin connect $net
    }
    puts [format "cts: memory branch %s, %d memories, %d repeaters, driver at (%.1f, %.1f) um" $bank [llength $pins] \
      [llength $points] [expr {$gap_x / 1000.0}] [expr {$gap_y / 1000.0}]]
  }
}

# The data pins of the memories on a memory driver: {pin is_input} pairs,
# the pins as the timer names them.
proc memory_data_pins {driver} {
  set pins {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      lappend pins [list [get_pins [$inst getName]/[[$pin getMTerm] getName]] [$pin isInputSignal]]
    }
  }
  return $pins
}

# Worst setup slack into and out of the memories on a memory driver, ps.
proc memory_slacks {driver} {
  set into Inf
  set out Inf
  foreach entry [memory_data_pins $driver] {
    lassign $entry pin input
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$input} { set into [expr {min($into, $slack)}] } else { set out [expr {min($out, $slack)}] }
  }
  list $into $out
}

# Whether an endpoint whose hold and setup slack, ps, are read now keeps
# the ECO's hold margin once its clock comes later (or its launch earlier)
# by shift ps, or else has the setup slack, shift included, for the delay
# buffers that the ECO's hold repair would put at it.
proc hold_repairable {hold setup shift} {
  set hold [expr {$hold - $shift}]
  if {$hold >= $::env(FLOW_ECO_HOLD_MARGIN)} { return 1 }
  set count [expr {int(ceil(($::env(FLOW_ECO_HOLD_MARGIN) - $hold) / double($::env(FLOW_ECO_DELAY_FAST))))}]
  expr {$setup + $shift >= $::env(FLOW_ECO_SETUP_MARGIN) + $count * $::env(FLOW_ECO_DELAY_SLOW)}
}

# Whether every data pin of the memories on one driver, on the side given
# (input or output), stays hold-repairable when the clock moves by shift ps.
proc memory_skew_repairable {driver side shift} {
  foreach entry [memory_data_pins $driver] {
    lassign $entry pin input
    if {($side eq "input") != $input} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} continue
    if {![hold_repairable $hold $setup $shift]} { return 0 }
  }
  return 1
}

# Skew the memories for setup. Balanced on the registers around them, the
# reorder memories of one bank lost 48 ps on their enable paths at the tree
# stage while their read paths kept 394 ps. Where one side of a memory is
# short of the target and the other has more, its clock moves by delay
# buffers of about FLOW_SKEW_DELAY ahead of its driver, later for the write
# side and earlier (one buffer taken out) for the read side, no further than
# the short side needs. With hold_check set (the routed ECO), a memory's
# clock moves later only as far as every input pin stays hold-repairable,
# and earlier only where every output pin does: in run r26's second ECO
# round one reorder memory moved 41 ps later for the setup into it, and
# the hold into it from a register read -30.2 ps at SS with no setup slack
# left for a delay buffer. Returns a line for each memory driver.
proc skew_memories {target rounds {hold_check 0}} {
  set block [ord::get_db_block]
  set step $::env(FLOW_SKEW_DELAY)
  set before {}
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    set moves {}
    foreach driver [$block getInsts] {
      if {![string match clkbuf_memory_* [$driver getName]]} continue
      lassign [memory_slacks $driver] into out
      if {$into eq "Inf" || $out eq "Inf"} continue
      if {$round == 1} { dict set before [$driver getName] [list $into $out] }
      if {$into < $target && $out - $into >= 2 * $step} {
        set shift [expr {min(($out - $into) / 2.0, $target - $into)}]
        set count [expr {max(1, min(3, int(ceil($shift / $step))))}]
        if {$hold_check} {
          while {$count > 0 && ![memory_skew_repairable $driver input [expr {$count * $step}]]} { incr count -1 }
          if {$count < 1} {
            puts "  [$driver getName] kept: hold into its memories"
            continue
          }
        }
        lappend moves [list $driver $count]
      } elseif {$out < $target && $into - $out >= 2 * $step} {
        if {$hold_check && ![memory_skew_repairable $driver output $step]} {
          puts "  [$driver getName] kept: hold out of its memories"
          continue
        }
        lappend moves [list $driver -1]
      }
    }
    set moved 0
    foreach move $moves {
      lassign $move driver count
      if {$count < 0} {
        incr moved [remove_branch_delay $driver]
      } else {
        for {set index 0} {$index < $count} {incr index} { add_branch_delay $driver }
        incr moved
      }
    }
    if {!$moved} break
  }
  sta::worst_slack_cmd max
  set lines {}
  dict for {name slacks} $before {
    lassign [memory_slacks [$block findInst $name]] into out
    lappend lines [format "  %-28s setup into %7.1f, out of %7.1f ps; before %7.1f, %7.1f ps" $name $into $out {*}$slacks]
  }
  join $lines \n
}

