# Port timing of the block at one corner
source flow/views/corner.tcl
source flow/views/port_figures.tcl

set corner $::env(VIEWS_CORNER)
load_corner $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010

# Measure insertion as the block is signed off, with the SDC's clock drivers.
write_insertion $reports_dir/clocks_${corner}_driven.txt "$corner, driven as in [file tail constraints/func.sdc]"

# Count each check from the clock edge at the clock pin. The capture path's
# credit for the clock path it shares with an input budget's reference pin
# is left out, because the model's user launches from a tree of its own.
sta::set_crpr_enabled 0
set csv $views_work/block_ports_$corner.csv
write_port_figures $csv $::env(VIEWS_MODEL_LOADS) $views_work/outputs.spef

# count the port paths that end or start at a memory
set memory_pins [get_pins -of_objects [get_cells * -filter "ref_name =~ fakeram*"]]
set ends [find_timing_paths -from [all_inputs -no_clocks] -to $memory_pins -path_delay min_max -group_path_count 100]
set starts [find_timing_paths -from $memory_pins -to [all_outputs] -path_delay min_max -group_path_count 100]
puts "views: port paths that end or start at a memory: [llength $ends] and [llength $starts]"

# bound each clock's arrival at the registers and the memories
set sinks [sta::all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sinks [get_pins [$inst getName]/clk] }
}
set extremes {}
foreach pin $sinks {
  dict for {key time} [clock_arrivals $pin] {
    set side [lindex $key 2]
    if {[dict exists $extremes $key]} { set time [tcl::mathfunc::$side $time [dict get $extremes $key]] }
    dict set extremes $key $time
  }
}
set handle [open $csv a]
dict for {key time} $extremes {
  lassign $key clock rf side
  set port [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
  puts $handle "$port,insertion_$side,$clock,$rf,,[ps $time]"
}
close $handle
puts "views: [llength $sinks] clock sinks bound the insertion of [llength [all_clocks]] clocks"
