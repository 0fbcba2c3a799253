# Port buffers

# Timing-driven placement and repair may take a port's buffer out, which
# left fill_cmd_row[7] wired straight to logic, and sign-off asks for a
# buffer on every port. Put one back where it is missing, and keep every
# port buffer out of later repairs.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

set kept 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  set clocked 0
  foreach iterm $iterms {
    if {[$iterm isClocked]} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr kept
    continue
  }
  if {![llength $iterms]} {
    continue
  }

  # Insert a buffer between the port and the rest of its net
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
global_connect
puts "port_buffers: $kept port buffers kept, $added added"
