# Timing model at one corner
source flow/views/corner.tcl

set corner $::env(VIEWS_CORNER)
load_corner $corner
set ::clock_tree_built 1
read_sdc $views_work/func_ideal.sdc
set_propagated_clock [all_clocks]
set top [top_name]

# Write the model's pins and arcs. Its figures are replaced later from the
# block's own timing.
set raw $views_work/${top}_$corner.raw.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $raw
set handle [open $raw]
set text [read $handle]
close $handle

# Give the outline's area. The writer gives the cells' area and leaves out the
# semicolon, which some readers refuse.
set die [[ord::get_db_block] getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
if {![regsub {\n(\s*)area : [0-9.]+ *;?\n} $text "\n\\1area : [format %.3f $area] ;\n" text]} {
  error "views: no area in $raw"
}

# Make the supply ports power pins. The writer gives them as signal inputs.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} { error "views: no nom_voltage in $raw" }
set supplies [dict create VDD [list $voltage primary_power] VSS [list 0 primary_ground]]
set maps ""
dict for {net spec} $supplies {
  lassign $spec level type
  append maps "  voltage_map ($net, $level);\n"
  set pattern "\n(\\s*)pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set power "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}"
  if {[regsub $pattern $text $power text] != 1} { error "views: supply pin $net not found once in $raw" }
}
if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text]} { error "views: no nom_voltage line in $raw" }

set lib $views_work/${top}_$corner.base.lib
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
set arcs [regexp -all {timing_type :} $text]
puts "views: wrote $lib, $arcs arcs, area [format %.1f $area] um2"

# Measure insertion from an ideal edge at each clock pin.
write_insertion $reports_dir/clocks_$corner.txt "$corner, ideal edge at the clock pin"
