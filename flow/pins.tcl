# Pin placement
# TX runs along the north half of the channel and RX along the south half, on
# both the west and east edges, so the two buses never cross.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_low [ord::dbu_to_microns [$core yMin]]
set core_high [ord::dbu_to_microns [$core yMax]]
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set channel_low [expr {$core_low + $bank_height}]
set channel_high [expr {$core_high - $bank_height}]
set channel_mid [expr {($channel_low + $channel_high) / 2}]
if {$channel_high - $channel_low < $::env(FLOW_CHANNEL_MIN)} {
  error [format "pins: channel of %.1f um is below %s um" [expr {$channel_high - $channel_low}] $::env(FLOW_CHANNEL_MIN)]
}

proc bits {name width} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend names "$name\[$bit\]" }
  return $names
}

# List the track positions of the edge layers between two heights, as {y layer}.
proc edge_slots {low high} {
  set slots {}
  foreach {layer offset pitch} {M4 0.012 0.048 M6 0.016 0.064} {
    for {set y [expr {$offset + ceil(($low - $offset) / $pitch) * $pitch}]} {$y <= $high} {set y [expr {$y + $pitch}]} {
      lappend slots [list [format %.3f $y] $layer]
    }
  }
  return [lsort -real -index 0 -decreasing $slots]
}

# Spread pins in order over the slots, north first.
proc place_edge {pins slots x} {
  set count [llength $pins]
  set free [llength $slots]
  if {$count > $free} { error "pins: $count pins for $free slots" }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $free / $count)}]] y layer
    set size [expr {$layer eq "M4" ? {0.2 0.024} : {0.2 0.032}}]
    place_pin -pin_name [lindex $pins $index] -layer $layer -location [list $x $y] -pin_size $size -placed_status
  }
}

# Place pins in order, west to east, on M5 around a centre.
proc place_row {pins centre y spacing} {
  set count [llength $pins]
  set start [expr {$centre - ($count - 1) * $spacing / 2}]
  set index 0
  foreach pin $pins {
    set x [expr {0.012 + round(($start + $index * $spacing - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.2} -placed_status
    incr index
  }
}

set north_slots [edge_slots [expr {$channel_mid + 0.5}] [expr {$channel_high - 0.5}]]
set south_slots [edge_slots [expr {$channel_low + 0.5}] [expr {$channel_mid - 0.5}]]

# west, host side
set west_tx [concat w_link_up [bits w_crd_flits 8] w_crd_valid w_tx_ready w_tx_valid w_tx_sof [bits w_tx_data 256]]
set west_rx [concat w_rx_valid w_rx_sof w_rx_eof w_rx_bad [bits w_rx_data 256]]
place_edge $west_tx $north_slots 0.1
place_edge $west_rx $south_slots 0.1

# east, fiber side
set east_tx [concat e_tx_valid e_tx_sof [bits e_tx_data 256]]
set east_rx [concat e_rx_valid e_rx_sof [bits e_rx_data 256]]
place_edge $east_tx $north_slots [expr {$die_width - 0.1}]
place_edge $east_rx $south_slots [expr {$die_width - 0.1}]

# north, register ring
set centre [expr {$die_width / 2}]
set ring [concat [lreverse [bits r_in_data 16]] r_in_valid ring_rst_n ring_clk r_out_valid [bits r_out_data 16]]
place_row $ring $centre [expr {$die_height - 0.1}] 0.96

# south, clock, reset and scan
place_row {scan_in[8] scan_en core_rst_n core_clk scan_out[8]} $centre 0.1 0.96
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - [ord::dbu_to_microns [$core xMin]]}]
set chains $::env(FLOW_CORE_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {[ord::dbu_to_microns [$core xMin]] + ($chain + 0.5) * $core_width / $chains}]
  if {abs($x - $centre) < 4} { set x [expr {$x + ($x < $centre ? -4 : 4)}] }
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $x 0.1 0.96
}

# every port must be placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} { error "pins: not placed: [lrange $unplaced 0 9]" }
puts [format "pins: channel %.1f to %.1f um, %d ports placed" $channel_low $channel_high [llength [$block getBTerms]]]
