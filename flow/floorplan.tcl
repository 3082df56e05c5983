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

# Size the core from the target utilization, then again with the taps it will hold.
set utilization $::env(FLOW_UTILIZATION)
set aspect $::env(FLOW_ASPECT)
set row_height 0.27
set site_width 0.054
set tap_master [[ord::get_db] findMaster $::env(FLOW_TAP_CELL)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $tap_total + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$core_area / $core_height}]
  set rows [expr {int($core_height / $row_height)}]
  set tap_total [expr {$rows * (2 + ceil($core_width / $::env(FLOW_TAP_DISTANCE))) * $tap_area}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin $::env(FLOW_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, taps about %.0f um2, %d macros %.0f um2" $cell_area $tap_total $macro_count $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
  $core_width $core_height $die_width $die_height \
  [expr {($cell_area + $tap_total + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(FLOW_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/pins.tcl

save_stage 1_floorplan
