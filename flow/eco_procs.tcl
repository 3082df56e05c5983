# Procedures shared by the routed repair stages: the ECO and the load moves.

# An instance's master, location and the net on each of its pins, so that a
# resized, moved or pin-swapped cell counts as changed.
proc inst_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  list [[$inst getMaster] getName] [$inst getLocation] $nets
}

# Count the violations in a detailed router's report.
proc drc_count {path} {
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Endpoints short of the hold margin at either corner, with their setup
# slack and their slew, ps, all read before any buffer goes in. The path
# ends are read before any other query, which would free them.
proc hold_endpoints {margin} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    lappend ends [list $pin [expr {[$end slack] * 1e12}]]
  }
  lmap end $ends {
    set pin [lindex $end 0]
    list {*}$end [get_property $pin slack_max] [get_property $pin slew_max]
  }
}

# Delay one endpoint by buffers at its own pin. Nothing else on the net is
# slowed, so no setup path that shares the driver pays for the hold fix.
# An endpoint whose pin reads a slew over the limit less the margin, or
# that lies further from its driver than ::eco_long_wire, gets its first
# buffer halfway along the wire, which then also repeats the wire: in run
# r18 the hold buffers put at two east input registers, 133 um from their
# port buffers, read 330 and 334 ps at their inputs on the next extraction.
set ::eco_long_wire 80
proc delay_endpoint {pin count name slew} {
  set location {}
  set bound [expr {$::env(FLOW_MAX_SLEW) * (1.0 - $::env(FLOW_SLEW_MARGIN) / 100.0)}]
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [inst_centre [$iterm getInst]] x y
    lassign [inst_centre [$driver getInst]] dx dy
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / $um}]
    if {$slew > $bound || $distance > $::eco_long_wire} {
      set location [list -location [list [expr {($x + $dx) / 2.0 / $um}] [expr {($y + $dy) / 2.0 / $um}]]]
      incr ::slow_endpoints
    }
  }
  for {set index 1} {$index <= $count} {incr index} {
    insert_buffer -buffer_cell $::env(FLOW_DELAY_BUFFER) -load_pins $pin \
      -buffer_name ${name}_$index -net_name ${name}_${index}_net {*}$location
    set location {}
  }
}

# Split the nets whose loads read a slew over the limit, less the margin, on
# the extracted wires, at either corner. repair_design judges a net on its
# own estimate of the wires and left such nets alone: in run r16 net26334,
# a BUFx16f's 67 loads spread over 50 by 28 um, read 325 ps at its far loads
# through two rounds. The loads at least three quarters as far from the
# driver as the nearest slow one go behind a buffer at their centre (halfway
# to a lone load), where their setup slack pays for the buffer. Run r20,
# which did not charge it, split 7 of net14422's 33 loads and the path
# through the buffer went from over 20 ps to -4.3 ps.
# Nets named in the dictionary skip are left alone.
proc split_slow_nets {name {skip {}}} {
  set block [ord::get_db_block]
  set bound [expr {$::env(FLOW_MAX_SLEW) * (1.0 - $::env(FLOW_SLEW_MARGIN) / 100.0)}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $skip [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $bound} { dict set nets [$net getName] $net; break }
    }
  }
  set split 0
  set skipped {}
  dict for {net_name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { lappend skipped "$net_name (no cell driver)"; continue }
    lassign [inst_centre [$driver getInst]] dx dy
    set loads {}
    set nearest Inf
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [inst_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list $pin $x $y $distance]
      if {[get_property $pin slew_max] > $bound} { set nearest [expr {min($nearest, $distance)}] }
    }
    set group [lmap load $loads { if {[lindex $load 3] < 0.75 * $nearest} continue; set load }]
    set slack Inf
    foreach load $group {
      set pin_slack [get_property [lindex $load 0] slack_max]
      if {[string is double -strict $pin_slack]} { set slack [expr {min($slack, $pin_slack)}] }
    }
    if {$slack < $::env(FLOW_ECO_SETUP_MARGIN) + $::env(FLOW_ECO_DELAY_SLOW)} {
      lappend skipped [format "%s (setup slack %.1f ps)" $net_name $slack]
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach load $group {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    if {[llength $group] == 1} {
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
    }
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    incr split
    insert_buffer -buffer_cell $::env(FLOW_SLEW_BUFFER) -load_pins [lmap load $group { lindex $load 0 }] \
      -location [list [expr {$x / $um}] [expr {$y / $um}]] -buffer_name ${name}_$split -net_name ${name}_${split}_net
    puts [format "eco: %s split, %d of %d loads behind %s_%d" $net_name [llength $group] [llength $loads] $name $split]
  }
  foreach item $skipped { puts "eco: slow net left: $item" }
  return $split
}

# The state of every instance, by name, before a repair changes anything.
proc inst_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [inst_state $inst]
  }
  return $states
}

# Legalize only the new and resized cells against the states read before.
proc legalize_new_cells {placed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect
  check_placement -verbose
}

# The signal nets that changed since the states read before, by name: the
# nets of new, resized and moved cells, the nets that a kept cell's pin left
# or joined (a buffer at a pin, a pin swap), and a removed cell's nets,
# whose wires still reach its pins.
proc changed_nets {placed} {
  set block [ord::get_db_block]
  set changed {}
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [inst_state $inst]
    if {[dict exists $placed $name]} {
      set old [dict get $placed $name]
      if {$old eq $state} { dict set placed $name {}; continue }
      if {[lrange $old 0 1] eq [lrange $state 0 1]} {
        foreach before [lindex $old 2] after [lindex $state 2] {
          if {$before ne $after} { lappend names $before $after }
        }
        dict set placed $name {}
        continue
      }
      dict set placed $name {}
    }
    lappend names {*}[lindex $state 2]
  }
  dict for {name state} $placed {
    if {$state ne ""} { lappend names {*}[lindex $state 2] }
  }
  foreach net_name $names {
    if {$net_name eq "" || [dict exists $changed $net_name]} continue
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed $net_name $net }
  }
  return $changed
}
