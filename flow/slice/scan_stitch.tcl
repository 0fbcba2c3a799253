# Scan chain stitch

set block [ord::get_db_block]
set chain_count 4
set band_height [expr {8 * [$block getDbUnitsPerMicron]}]
set not_last $::env(SCAN_NOT_LAST)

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

# Net on a pin, made if missing
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Remove the tie-off behind a scan output
# The RTL ties the scan outputs low; the tie cell and any buffers that then
# drive nothing go.
proc drop_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_unloaded $input
  }
}

# Cut into balanced chains and stitch
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $members] - 1}]
  for {set i $last} {$i >= 0 && [string match $not_last [[lindex $members $i] getName]]} {incr i -1} {}
  if {$i < 0} {
    utl::error FLW 933 "scan: chain $chain holds only flops that may not end it"
  }
  if {$i != $last} {
    set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
  }

  # Connect scan_in, the flops and scan_out
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 934 "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $previous
  }
  set wire 0
  set last_place {}
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
    set box [$inst getBBox]
    if {[llength $last_place]} {
      set wire [expr {$wire + abs([$box xMin] - [lindex $last_place 0]) + abs([$box yMin] - [lindex $last_place 1])}]
    }
    set last_place [list [$box xMin] [$box yMin]]
  }
  set tied [$output_port getNet]
  if {$tied ne "NULL"} {
    $output_port disconnect
    drop_unloaded $tied
  }
  $output_port connect $previous
  puts [format "Scan chain %d: %d flops, %.0f um between neighbours" $chain [llength $members] \
    [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
}
