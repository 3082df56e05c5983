# Corner sessions

# OpenSTA alone, which times the model, takes its threads on the command line.
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(VIEWS_THREADS) }
set flow_out $::env(FLOW_OUT)
set views_out $::env(VIEWS_OUT)
set views_work $views_out/work
set reports_dir $views_out/reports
file mkdir $views_work $reports_dir

# The memories have one typical view, which serves every corner.
proc corner_libraries {corner} {
  switch $corner {
    SS { set cells [concat $::env(FLOW_SS_LIBS) $::env(FLOW_REPAIR_LIBS)] }
    TT { set cells $::env(VIEWS_TT_LIBS) }
    FF { set cells $::env(FLOW_FF_LIBS) }
    default { error "views: unknown corner $corner" }
  }
  concat $cells $::env(FLOW_MACRO_LIBS)
}

# Read one corner's libraries, the final layout and its parasitics. With only
# the fast libraries loaded, the RVT XOR and XNOR cells time with their own
# fast view.
proc load_corner {corner} {
  suppress_message STA 1212
  foreach lib [corner_libraries $corner] { read_liberty $lib }
  read_db $::flow_out/final.odb
  read_spef $::flow_out/final.spef
}

proc top_name {} {
  [ord::get_db_block] getName
}

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Write each clock's insertion delay to the registers and the memories,
# midway between early and late as the port budgets count it.
proc write_insertion {path label} {
  set handle [open $path w]
  puts $handle "Clock insertion delay, ps, $label"
  puts $handle [format "%-10s %-16s %6s %8s %8s %8s" clock sinks count min mean max]
  foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} { error "views: $clock reaches no register" }
    set values {}
    dict for {pin corners} $pins { lappend values [expr {[lindex [dict values $corners] 0] * 1e12}] }
    lassign [stats $values] low mean high
    puts $handle [format "%-10s %-16s %6d %8.1f %8.1f %8.1f" $clock registers [llength $values] $low $mean $high]
    puts "views: $clock, $label, [llength $values] registers, insertion [format {%.1f min, %.1f mean, %.1f max} $low $mean $high] ps"

    set values {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set pin [get_pins [$inst getName]/clk]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times $clock]} { lappend values [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}] }
    }
    if {[llength $values]} {
      lassign [stats $values] low mean high
      puts $handle [format "%-10s %-16s %6d %8.1f %8.1f %8.1f" $clock "memory clk pins" [llength $values] $low $mean $high]
    }
  }
  close $handle
  puts "views: wrote $path"
}
