# Floorplan
source flow/common.tcl

read_views
read_verilog $out_dir/synth.v
link_design $::env(FLOW_TOP)
read_sdc constraints/func.sdc
check_constraints

# measure the cells and macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the outline frozen at RTL freeze.
set boxes {}
set handle [open $::env(FLOW_OUTLINE)]
foreach line [split [read $handle] \n] {
  if {[regexp {^(die|core)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name x0 y0 x1 y1]} {
    dict set boxes $name [list $x0 $y0 $x1 $y1]
  }
}
close $handle
if {![dict exists $boxes die] || ![dict exists $boxes core]} { error "floorplan: $::env(FLOW_OUTLINE) lacks a die or core box" }
lassign [dict get $boxes core] x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "floorplan: cells %.0f um2 before placement, %d macros %.0f um2" $cell_area $macro_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.3f before taps and repair" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $::env(FLOW_SITE) -die_area [dict get $boxes die] -core_area [dict get $boxes core]
source $platform_dir/openRoad/make_tracks.tcl

source flow/pins.tcl

save_stage 1_floorplan
