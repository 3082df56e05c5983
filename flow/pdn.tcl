# Power grid
source flow/common.tcl

load_stage 2_macros
set_parasitics

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 over cells and macros, and the mesh on
# M8 and M9 with the block's supply pins. M6 and M8 both run east to west, so M6
# joins M9 by stacked vias and M7 carries only their landings. The M8 straps sit
# between the M6 pairs and stay under 0.5 um wide, because a wider strap or one
# above M6 blocks those landings. Each landing is as wide as the M9 strap above
# it, and M7 allows 640 nm across, so the M9 straps are 0.6 um.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.448 -spacing 1.152 -pitch 5.4 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the V6 and V8 spacing rules, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supplies are M4 stripes, reached from the core grid's M5 straps. A macro
# grid with straps of its own would cut the core straps around every macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Fail on any instance or strap left off the grid.
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} { error "pdn: [llength $floating] supply pins unconnected, first [lrange $floating 0 9]" }
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/reports/pdn_$net.rpt
}
puts "pdn: every supply pin connected, grid checked"

save_stage 3_pdn
