# Scan chain stitch

set block [ord::get_db_block]
set chain_count 4
set band_height [expr {8 * [$block getDbUnitsPerMicron]}]
set not_last $::env(SCAN_NOT_LAST)
source [file join [file dirname [file normalize [info script]]] .. scan_chain.tcl]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 931 "scan: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 932 "scan: only [llength $flops] scan flops"
}

# Order them along a snake
# Bands of 8 um are walked west to east and back, bottom to top, so that
# neighbours in a chain sit next to each other.
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along [$inst getName] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]

# Cut into balanced chains and stitch
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # Keep a synchronizer's first stage off the end
  set members [end_chain_off $members $not_last $chain]

  # Connect scan_in, the flops and scan_out
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 934 "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }
  lassign [join_chain $block $members [port_net $block "scan_in\[$chain\]"]] previous wire
  set tied [$output_port getNet]
  if {$tied ne "NULL"} {
    $output_port disconnect
    drop_unloaded $tied
  }
  $output_port connect $previous
  puts [format "Scan chain %d: %d flops, %.0f um between neighbours" $chain [llength $members] \
    [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
}
