# Flow constraints, ps and fF

# Port budgets count from the mean clock arrival of the registers. Sign-off
# times one corner at a time: it reads the SDC on the extracted wires and
# refers each budget to the register nearest that corner's mean. The flow
# loads the slow and fast corners together, where at_mean_arrival picks one
# register for both, and OpenSTA keeps one reference register for both
# sides of a port. On run r10's final layout that register ran 12 ps later
# than sign-off's at the fast corner, and the flow read +0.6 ps of hold at
# e_rx_data[187] where sign-off read -11.5 ps. Here each budget with a
# reference register is moved by the difference between that register's
# latency and that of sign-off's register at each loaded corner, late for
# setup and early for hold, toward the harder check. Each port check is
# then at least as hard in the flow as at sign-off at every loaded corner.
# Read the constraints after the parasitics, as sign-off does.
source /opt/signoff/sdc.tcl
namespace eval ::flow_ports {
  variable nearest {}
  variable latency {}

  # The register clock pin nearest the clock's mean at one corner, ranked
  # as at_mean_arrival ranks them in a session with that corner alone.
  proc nearest {clock corner} {
    variable nearest
    if {[dict exists $nearest $clock $corner]} { return [dict get $nearest $clock $corner] }
    lassign [::clock_arrival::measure $clock] name pins means
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}] \
                        [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "flow.sdc: no register of $clock at the $corner corner" }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    dict set nearest $clock $corner $pin
    return $pin
  }

  # {corner seconds}: the early (min) or late (max) latency of a rise at a pin.
  proc latency {pin clock kind} {
    variable latency
    set key [list [sta::get_full_name $pin] $kind]
    if {![dict exists $latency $key]} {
      set found {}
      dict for {edge time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $kind] {
        lassign $edge name corner mark
        if {$name eq $clock && $mark eq "rise"} { dict set found $corner $time }
      }
      dict set latency $key $found
    }
    dict get $latency $key
  }

  # The reference register's latency less sign-off's at each corner, seconds.
  proc differences {clock reference kind} {
    set name [sta::get_name $clock]
    set differences {}
    dict for {corner time} [latency $reference $name $kind] {
      set theirs [latency [nearest $name $corner] $name $kind]
      if {![dict exists $theirs $corner]} { error "flow.sdc: no $kind latency of $name at the $corner corner" }
      lappend differences [expr {$time - [dict get $theirs $corner]}]
    }
    if {![llength $differences]} { error "flow.sdc: no latency at [sta::get_full_name $reference]" }
    return $differences
  }

  # OpenSTA times a reference register late for setup and early for hold,
  # at inputs and outputs alike. A budget for both sides stays.
  proc moved {kind clock side reference delay} {
    if {$reference eq "NULL" || $side ni {min max}} { return $delay }
    set differences [differences $clock $reference $side]
    switch $kind,$side {
      input,max { expr {$delay - [tcl::mathfunc::min {*}$differences]} }
      input,min { expr {$delay - [tcl::mathfunc::max {*}$differences]} }
      output,max { expr {$delay + [tcl::mathfunc::max {*}$differences]} }
      output,min { expr {$delay + [tcl::mathfunc::min {*}$differences]} }
    }
  }

  if {[info commands ::flow_ports::set_input] eq ""} {
    rename ::sta::set_input_delay_cmd ::flow_ports::set_input
    rename ::sta::set_output_delay_cmd ::flow_ports::set_output
    proc ::sta::set_input_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
      ::flow_ports::set_input $pin $edge $clock $clock_edge $reference $source $network $side $add \
        [::flow_ports::moved input $clock $side $reference $delay]
    }
    proc ::sta::set_output_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
      ::flow_ports::set_output $pin $edge $clock $clock_edge $reference $source $network $side $add \
        [::flow_ports::moved output $clock $side $reference $delay]
    }
  }
}
set ::flow_ports::nearest {}
set ::flow_ports::latency {}

# Time the functional mode as it is signed off, with the budgets above.
source constraints/func.sdc

# Free the chain inputs, so that placement, the clock tree and the ECO also
# repair hold from scan_in into the first register of each chain. The chain
# links from register to register are timed at the SI pins in func already.
# Hold does not depend on the period, and scan_in keeps its shift budget
# here, so these are the shift mode's own hold checks.
unset_case_analysis [get_ports scan_in*]
