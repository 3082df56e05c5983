# Port timing of the model at one corner
source flow/views/corner.tcl
source flow/views/port_figures.tcl

# Read the cells for the drivers, then the model. An early model serves the
# earliest paths and the hold checks.
set corner $::env(VIEWS_CORNER)
set top $::env(FLOW_TOP)
suppress_msg 1212
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_liberty $::env(VIEWS_MODEL_LATE)
if {$::env(VIEWS_MODEL_EARLY) ne ""} { read_liberty -min $::env(VIEWS_MODEL_EARLY) }
read_verilog $views_work/${top}_wrapper.v
link_design ${top}_wrapper
read_sdc $views_work/func_model.sdc
set_propagated_clock [all_clocks]
suppress_msg 1010

set csv $::env(VIEWS_MODEL_CSV)
write_port_figures $csv $::env(VIEWS_MODEL_LOADS)

# the clocks' arrival at the model's clock pins
set handle [open $csv a]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [$clock sources] 0]]
  dict for {key time} [clock_arrivals [get_pins block/$port]] {
    lassign $key name rf side
    puts $handle "$port,pin_$side,$name,$rf,,[ps $time]"
  }
}
close $handle
set early [expr {$::env(VIEWS_MODEL_EARLY) ne "" ? [file tail $::env(VIEWS_MODEL_EARLY)] : "no early model"}]
puts "views: timed [file tail $::env(VIEWS_MODEL_LATE)] with $early at $corner"
