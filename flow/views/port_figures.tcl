# Port figures

proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

# Earliest and latest arrival of each clock at a pin, from the clock's own
# edge, as {clock transition side} -> seconds.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        set key [list $clock $rf $side]
        if {![dict exists $found $key]} {
          dict set found $key $time
        } else {
          dict set found $key [tcl::mathfunc::$side $time [dict get $found $key]]
        }
      }
      $paths finish
    }
  }
  return $found
}

# Setup and hold that an input needs, for each transition at the port and
# each clock it reaches, counted from that clock's edge at its clock pin.
# A path under set_max_delay -ignore_clock_latency, such as a reset's, needs
# its delay and the check's margin. One pin of the model holds the checks of
# both clocks, so an endpoint gives several paths.
proc input_figures {handle port} {
  set name [get_full_name $port]
  set count 0
  foreach {side figure} {max setup min hold} {
    foreach rf {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 4] {
        if {![$end is_check] && ![$end is_path_delay]} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {[$end is_path_delay]} {
          set value [expr {$data + [$end margin]}]
        } else {
          set required [expr {[$end data_required_time] - [[$end target_clk_path] arrival] + [$end target_clk_delay]}]
          set value [expr {$figure eq "setup" ? $data - $required : $required - $data}]
        }
        set clock [get_name [$end target_clk]]
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} { dict set worst $clock $value }
      }
      dict for {clock value} $worst {
        puts $handle "$name,$figure,$clock,$rf,,[ps $value]"
        incr count
      }
    }
  }
  return $count
}

# Earliest and latest clock to output for each transition at the port, and
# the slew there, at the port's present load.
proc output_figures {handle port} {
  set name [get_full_name $port]
  set load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set count 0
  foreach {side figure} {max latest min earliest} {
    foreach rf {rise fall} {
      set end [lindex [find_timing_paths -${rf}_to $port -path_delay $side] 0]
      if {$end eq "" || [$end is_path_delay]} continue
      regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[[$end path] start_path] tag] -> clock mark
      set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      puts $handle "$name,$figure,$clock,$rf,$load,[ps [expr {[$end data_arrival_time] - $edge}]]"
      puts $handle "$name,slew_$side,$clock,$rf,$load,[ps [$vertex slew $rf $side]]"
      incr count 2
    }
  }
  return $count
}

# Write the inputs' figures, then the outputs' at each of the given loads,
# at every load of the constraints and halfway between them.
proc write_port_figures {path loads {spef ""}} {
  set handle [open $path w]
  puts $handle "port,figure,clock,transition,load_ff,ps"
  set clock_pins [concat {*}[lmap clock [all_clocks] { $clock sources }]]
  set inputs [lmap port [get_ports * -filter "direction == input"] {
    if {[sta::get_port_pin $port] in $clock_pins} continue
    set port
  }]
  set count 0
  foreach port $inputs { incr count [input_figures $handle $port] }
  puts "views: $count figures at [llength $inputs] inputs"

  set outputs [get_ports * -filter "direction == output"]
  foreach port $outputs {
    set load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
    puts $handle "[get_full_name $port],load,,,$load,0"
    lappend loads $load
  }

  # Add halfway loads, at which the comparison checks the tables' interpolation.
  set loads [lsort -real -unique $loads]
  foreach low [lrange $loads 0 end-1] high [lrange $loads 1 end] {
    lappend loads [format %.3f [expr {($low + $high) / 2}]]
  }
  foreach load [lsort -real -unique $loads] {
    set_load $load $outputs

    # Read the output nets' parasitics again after each change of load.
    # OpenSTA keeps a net's reduced parasitics, made with the load at the
    # first timing update, and times a later set_load wrongly without this.
    if {$spef ne ""} { read_spef $spef }
    set count 0
    foreach port $outputs { incr count [output_figures $handle $port] }
    puts "views: $count figures at [llength $outputs] outputs with $load fF each"
  }
  close $handle
  puts "views: wrote $path"
}
