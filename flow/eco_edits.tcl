# ECO edits on a routed database

# The net of a signal pin, or NULL for a supply pin
proc eco_signal_net { iterm } {
  if { [lsearch {POWER GROUND} [$iterm getSigType]] >= 0 } {
    return NULL
  }
  return [$iterm getNet]
}

# A name of the edit list as the database keeps it. The database holds the
# brackets of a register's name escaped, as its DEF and the extracted
# parasitics write them, so a new register's name is escaped the same way.
proc eco_db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# An instance or net of the block by its name in the edit list
proc eco_find { kind name } {
  set block [ord::get_db_block]
  set object [$block find$kind [eco_db_name $name]]
  if { $object eq "NULL" } {
    set object [$block find$kind $name]
  }
  return $object
}

# Apply an edit list of scripts/eco_patch.py to the block. Returns the new
# instances, every net whose pins changed, and for each new net that takes
# over the loads of a removed gate, that gate's location.
proc eco_apply_edits { path } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added {}
  set touched {}
  set moved [dict create]
  set seeds [dict create]
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  foreach line $lines {
    if { $line eq "" } {
      continue
    }
    set words [split $line " "]
    set action [lindex $words 0]
    switch $action {
      net {
        odb::dbNet_create $block [eco_db_name [lindex $words 1]]
      }
      cell -
      flop {
        lassign [lrange $words 1 2] name cell
        set master [$db findMaster $cell]
        if { $master eq "NULL" } {
          utl::error FLW 940 "eco: no master $cell"
        }
        lappend added [odb::dbInst_create $block $master [eco_db_name $name]]
      }
      connect {
        lassign [lrange $words 1 3] name pin net_name
        set inst [eco_find Inst $name]
        set net [eco_find Net $net_name]
        if { $inst eq "NULL" || $net eq "NULL" } {
          utl::error FLW 941 "eco: cannot connect $name/$pin to $net_name"
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if { $old ne "NULL" } {
          lappend touched $old
          $iterm disconnect
          if { ![dict exists $moved [$old getName]] } {
            dict set moved [$old getName] [$net getName]
          }
        }
        $iterm connect $net
        lappend touched $net
      }
      remove {
        set inst [eco_find Inst [lindex $words 1]]
        if { $inst eq "NULL" } {
          utl::error FLW 942 "eco: no instance [lindex $words 1] to remove"
        }
        foreach iterm [$inst getITerms] {
          set net [eco_signal_net $iterm]
          if { $net eq "NULL" } {
            continue
          }
          lappend touched $net
          if { [$iterm isOutputSignal] && [dict exists $moved [$net getName]] } {
            set taker [dict get $moved [$net getName]]
            if { ![dict exists $seeds $taker] } {
              dict set seeds $taker [$inst getLocation]
            }
          }
        }
        odb::dbInst_destroy $inst
      }
      default {
        utl::error FLW 943 "eco: unknown edit '$line'"
      }
    }
  }

  # Drop nets left with no pins
  set kept {}
  foreach net [lsort -unique $touched] {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    } else {
      lappend kept $net
    }
  }
  return [list $added $kept $seeds]
}

# Give each input port that the patch reads a buffer of its own, as the
# base gives every input port that it reads. The base left ERROR's write
# data bit 6 unread; ECO 2 reads it, and its port first drove the ECO's
# gates straight over the control strip. Returns the buffers and their nets.
proc eco_port_buffers { touched cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffers {}
  set nets {}
  foreach net $touched {
    set ports {}
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        lappend ports $bterm
      }
    }
    set loads [$net getITerms]
    if { [llength $ports] != 1 || [llength $loads] == 0 } {
      continue
    }
    if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      continue
    }
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $master eco_port_buffer_$index]
    set output [odb::dbNet_create $block eco_port_net_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [[lindex $ports 0] getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: [[lindex $ports 0] getName] gets the buffer [$buffer getName]"
    lappend buffers $buffer
    lappend nets $output
  }
  return [list $buffers $nets]
}

# Start a new cell that takes over a base gate's loads at that gate's place,
# which the patch frees, and every other new cell among the cells and ports
# that it connects to. A gate placed between its inputs and its loads drove
# 9 fF where the gate it replaced drove 1 fF, and lost 40 ps.
#
# Each net pulls a cell to the mean place of its other pins, and the cell
# goes to the mean of those pulls, so that a net of many pins counts once.
# Nets of more than 64 pins (resets, the scan enable) pull only a cell that
# has no other net. New cells that connect only to other new cells take
# their places from them: the passes repeat until the cone has settled. In
# the first layouts such cells had no place at all and were legalized into
# the die's corner, 150 um from their loads.
proc eco_net_pull { inst net known } {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach other [$net getITerms] {
    set peer [$other getInst]
    if { $peer eq $inst } {
      continue
    }
    if { [dict exists $known [$peer getName]] } {
      lassign [dict get $known [$peer getName]] x y
    } elseif { [$peer isPlaced] && ![dict exists $known "new:[$peer getName]"] } {
      lassign [$peer getLocation] x y
    } else {
      continue
    }
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } {
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] [expr { $count + 1 }]]
}

proc eco_seed_locations { added { seeds {} } } {
  # Cells placed by a takeover stay there; the others are free
  set known [dict create]
  set free {}
  foreach inst $added {
    dict set known "new:[$inst getName]" 1
  }
  foreach inst $added {
    set seed {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
           && [dict exists $seeds [[$iterm getNet] getName]] } {
        set seed [dict get $seeds [[$iterm getNet] getName]]
      }
    }
    if { $seed ne "" } {
      dict set known [$inst getName] $seed
    } else {
      lappend free $inst
    }
  }

  for { set pass 0 } { $pass < 20 } { incr pass } {
    set moved 0.0
    foreach inst $free {
      set pulls {}
      set wide {}
      foreach iterm [$inst getITerms] {
        set net [eco_signal_net $iterm]
        if { $net eq "NULL" } {
          continue
        }
        set pull [eco_net_pull $inst $net $known]
        if { $pull eq "" } {
          continue
        }
        if { [lindex $pull 2] > 64 } {
          lappend wide $pull
        } else {
          lappend pulls $pull
        }
      }
      if { [llength $pulls] == 0 } {
        set pulls $wide
      }
      if { [llength $pulls] == 0 } {
        continue
      }
      set x 0.0
      set y 0.0
      foreach pull $pulls {
        set x [expr { $x + [lindex $pull 0] / [llength $pulls] }]
        set y [expr { $y + [lindex $pull 1] / [llength $pulls] }]
      }
      set name [$inst getName]
      if { [dict exists $known $name] } {
        lassign [dict get $known $name] old_x old_y
        set moved [expr { max($moved, abs($x - $old_x) + abs($y - $old_y)) }]
      } else {
        set moved inf
      }
      dict set known $name [list $x $y]
    }
    if { $moved ne "inf" && $moved < 100 } {
      break
    }
  }

  set block [ord::get_db_block]
  foreach inst $added {
    if { [dict exists $known [$inst getName]] } {
      lassign [dict get $known [$inst getName]] x y
      $inst setLocation [expr { round($x) }] [expr { round($y) }]
    } else {
      utl::warn FLW 944 "eco: [$inst getName] connects to no placed cell or port"
    }
    $inst setPlacementStatus PLACED
  }
}

# Join each new cell to the region that holds most of the cells that it
# connects to, and put it at the nearest point of that region's box. The
# top's channels and control strip are fenced regions, and a cell of no
# group is legalized outside every fence: the first layout of the top's ECO
# put the ECO's cells into the free rows along the die's north and south
# edges, up to 78 um from the cells that they connect to, and missed setup
# by 52 ps. Joined by their start places instead, a dozen of ECO 2's gates
# went into tap 0's fence beside the control strip, where the router then
# moved the crossbar's nets and cost a tap path 12 ps. A new cell whose
# peers are all new takes the region of those peers once they have one; a
# cell with no region among its peers joins the region it stands in, if
# any.
proc eco_peer_votes { inst assigned } {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [eco_signal_net $iterm]
    if { $net eq "NULL" || [llength [$net getITerms]] > 64 } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer eq $inst } {
        continue
      }
      if { [dict exists $assigned [$peer getName]] } {
        dict incr votes [dict get $assigned [$peer getName]]
      } elseif { [$peer getGroup] ne "NULL" } {
        dict incr votes [[$peer getGroup] getName]
      }
    }
  }
  return $votes
}

proc eco_join_regions { added } {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  # Peers' groups, over a few passes for cells whose peers are new
  set assigned [dict create]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    foreach inst $added {
      if { [$inst getGroup] ne "NULL" || [dict exists $assigned [$inst getName]] } {
        continue
      }
      set votes [eco_peer_votes $inst $assigned]
      if { [dict size $votes] > 0 } {
        dict set assigned [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
  }
  set joined 0
  foreach inst $added {
    if { [$inst getGroup] ne "NULL" } {
      continue
    }
    if { [dict exists $assigned [$inst getName]] } {
      set group [$block findGroup [dict get $assigned [$inst getName]]]
      eco_move_into [$group getRegion] $inst
      $group addInst $inst
      incr joined
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set groups [$region getGroups]
      if { [llength $groups] == 0 } {
        continue
      }
      set inside 0
      foreach box [$region getBoundaries] {
        if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
          set inside 1
        }
      }
      if { $inside } {
        [lindex $groups 0] addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# Put a cell at the nearest point of a region's boxes
proc eco_move_into { region inst } {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_distance inf
  foreach box [$region getBoundaries] {
    set near_x [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
    set near_y [expr { min(max($y, [$box yMin]), [$box yMax] - $height) }]
    set distance [expr { abs($near_x - $x) + abs($near_y - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [list $near_x $near_y]
    }
  }
  $inst setLocation {*}$best
}

# Places of the base's cells, to hold them through the repairs
proc eco_base_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Put back each base cell that a repair moved, so that the legalizer that
# follows places the new cells round it. In the top's third ECO layout the
# base gate u_regs/_280_ came out one site west of its place, after a
# timing repair that held every base cell dont_touch. Returns the count.
proc eco_restore_places { places added } {
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $new $name] || ![dict exists $places $name] } {
      continue
    }
    lassign [dict get $places $name] location orient
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      puts "eco: [$inst getName] put back at $location $orient from [$inst getLocation] [$inst getOrient]"
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
  }
  return $restored
}

# Legalize the new cells alone: every other cell is locked for the step
proc eco_legalize { added } {
  set block [ord::get_db_block]
  set joined [eco_join_regions $added]
  if { $joined > 0 } {
    puts "eco: $joined new cells joined a fenced region"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wire lengths of the long signal nets, to compare after the ECO's route
proc eco_long_wires { } {
  set block [ord::get_db_block]
  set lengths [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
      continue
    }
    dict set lengths [$net getName] [$net getWire]
  }
  set result [dict create]
  dict for {name wire} $lengths {
    dict set result $name [$wire getLength]
  }
  return $result
}

# Route again each net of over 40 um that the ECO's detailed route made
# 15% longer than in the base and more than a third longer than its pins'
# half perimeter. The router moves nets beside the new wires to clear its
# markers, and at the top it took a base net of the core reset across
# u_slice0 from 123 um to 245 um, 433 ps of slew, and two scan links on
# hold buffers beside u_tap0 from 58 and 69 um to 72 and 81 um, 321 to
# 332 ps against 320 ps. Returns the nets.
proc eco_reroute_detours { before report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
         || ![dict exists $before $name] } {
      continue
    }
    set length [[$net getWire] getLength]
    set half [half_perimeter $net]
    if { $half > 40 * $dbu && $length > 1.15 * [dict get $before $name] && $length > 1.33 * $half } {
      puts [format "eco: %s, %.1f um of wire (%.1f in the base) over pins %.1f um apart" $name \
        [expr { $length / double($dbu) }] [expr { [dict get $before $name] / double($dbu) }] \
        [expr { $half / double($dbu) }]]
      lappend nets $net
    }
  }
  if { [llength $nets] == 0 } {
    return {}
  }
  route_nets_again $nets $report eco_detours
  return $nets
}

# Put one buffer ahead of some load pins of a net, and return its instance
proc eco_buffer_loads { pins cell stem count } {
  set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name ${stem}_$count \
    -net_name ${stem}_net_$count]
  return [[ord::get_db_block] findInst [$buffer getName]]
}

# Put a buffer in front of each data input of a new flop whose hold slack,
# on estimated wires, is below the margin. The new flops' inputs are the
# only endpoints that the patch creates: their D inputs, and their scan
# inputs, which take the output of the flop before them in the chain. A new
# flop fed straight from the reset input missed hold by about a
# picosecond, and the slice's fill denial counter, once placed beside the
# queue flop before it in its chain, missed by 5 ps on its scan input.
proc eco_hold_buffers { added margin cell } {
  estimate_parasitics -placement
  set buffers {}
  foreach inst $added {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
           || [lsearch {D SI} $name] < 0 } {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$name"]
      set slack [get_property $pin slack_min]
      if { $slack >= $margin } {
        continue
      }
      set buffer [eco_buffer_loads $pin $cell eco_hold [llength $buffers]]
      puts "eco: hold slack $slack at [$inst getName]/$name, buffer [$buffer getName] added"
      lappend buffers $buffer
    }
  }
  return $buffers
}

# Take the new cells' loads off base nets whose paths have little setup
# slack, behind one buffer a net, where the level asks for it. The base's
# cells are held in the ECO's repairs, so a base driver can't grow for the
# new loads: at the top, ECO 2's four gates on the net of an INVx1 in the
# fill landing's path to the barriers cost 2 ps at sign-off. The slack is
# read on the base's extracted parasitics, since placement's estimate read
# that path 68 ps better than sign-off.
proc eco_isolate_loads { added margin cell spef } {
  set_propagated_clock [all_clocks]
  read_spef $spef
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [eco_signal_net $iterm] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  set buffers {}
  foreach net [lsort -unique $nets] {
    if { [eco_clock_or_wide $net] } {
      continue
    }
    set driver ""
    set new_loads {}
    set base_loads 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [dict exists $new $inst_name] } {
        lappend new_loads [sta::find_pin "$inst_name/[[$iterm getMTerm] getName]"]
      } else {
        incr base_loads
      }
    }
    if { $driver eq "" || [dict exists $new [[$driver getInst] getName]] || $base_loads == 0 } {
      continue
    }
    set slack [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    if { $slack >= $margin } {
      continue
    }
    set buffer [eco_buffer_loads $new_loads $cell eco_isolate [llength $buffers]]
    puts [format "eco: %d new loads of %s (setup slack %.1f ps) behind %s" \
      [llength $new_loads] [$net getName] $slack [$buffer getName]]
    lappend buffers $buffer
  }
  estimate_parasitics -placement
  return $buffers
}

# Repair slew and load on estimated wires, on the nets of the patch alone,
# and return the cells that the repair added or resized. A new cell
# legalized far from the copy's cone can leave a long wire on a small
# driver: the slice's first layout had two inverters of the synthesis
# driving 340 ps and 320 ps slews, against a limit of 320 ps. Every other
# net is dont_touch for the repair, so that the base keeps its own buffering.
# The margins leave room for the extracted wires.
proc eco_repair_design { nets slew_margin cap_margin { added {} } } {
  set block [ord::get_db_block]
  set open [dict create]
  foreach net $nets {
    dict set open [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net isDoNotTouch] || [dict exists $open [$net getName]] } {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  # With the new cells named, the base's cells keep their sizes: a base
  # driver resized and legalized one site over breaks the frozen placement
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set held_insts {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if { [llength $added] > 0 && ![dict exists $new [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }

  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  return $changed
}

# A clock net, or a net of more than 64 pins, that the repair must leave
proc eco_clock_or_wide { net } {
  if { [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 64 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Repair setup on global routes through the patch's own cells, and return
# the cells that the repair added or resized. The patch copies the gate sizes
# of the synthesis, which never saw the base's loads and wires that the new
# gates now drive, and the new loads that they put on base nets. Every base
# cell, every clock net and every net without a new cell is dont_touch for
# the step, so the base keeps its cells and buffering. The nets of the base
# that the patch gave new loads (touched), other than clock and wide nets,
# may be given buffers, which take the new loads off a base path: at the
# top, ECO 2's taps on the fill landing's nets cost a base path into the
# barriers 4 ps. The margin covers the global routes' estimate. The repair
# is kept to sizing, buffering and pin swaps, without the final pass that
# would change the frozen clock tree.
proc eco_repair_timing { added { touched {} } { margin 0 } } {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set open [dict create]
  foreach net $touched {
    if { [eco_clock_or_wide $net] } {
      continue
    }
    dict set open [$net getName] 1
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        dict set open [[$iterm getNet] getName] 1
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net isDoNotTouch] || [dict exists $open [$net getName]] } {
      continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  set held_insts {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if { [dict exists $new [$inst getName]] || [$inst isDoNotTouch] } {
      continue
    }
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $margin -sequence {size buffer swap} -skip_last_gasp -skip_vt_swap

  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  return $changed
}
