# Flat timing across the hierarchy

set out $::env(FLAT_OUT)
set mode $::env(SDC_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set blocks $::env(FLAT_BLOCK_INSTANCES)
file mkdir $out

# Read the libraries of this corner alone
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# Link the top with every block as its netlist
foreach netlist [concat $::env(FLAT_BLOCK_NETLISTS) [list $::env(FLAT_TOP_NETLIST)]] {
  read_verilog $netlist
}
link_design $top
puts "FLAT linked $top with [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the top, then those of each block under its instance
# A net, pin or node of a SPEF that the netlist lacks is only a warning, and
# the other level's part of a net across the boundary still annotates its
# driver. Each such message is counted, so that a SPEF of another netlist
# fails the check.
with_output_to_variable messages { read_spef $::env(FLAT_TOP_SPEF) }
foreach instance $blocks {
  if {[get_cells -quiet $instance] eq ""} {
    error "the top has no instance $instance"
  }
  with_output_to_variable text { read_spef -path $instance $::env(FLAT_BLOCK_SPEF) }
  append messages $text
}
puts -nonewline $messages
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(there is no |has no pin |has no node )} $messages]
puts "FLAT unmatched $unmatched"

# Count the drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report: $annotation"
}

# Sort the drivers without parasitics by their loads
# A driver with no load on its net (an unused input bit, a full adder's spare
# carry) has no wire to extract and no delay to time, as in sign-off's own
# parasitics check. It is listed but not counted. Every other one counts.
set file [open $out/unannotated.txt w]
set counted 0
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
    set kind [expr {$part eq "" ? "missing" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![info exists kind]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "cannot find the unannotated driver $name"
  }
  set loads 0
  if {[get_nets -quiet -of_objects $driver] ne ""} {
    with_output_to_variable text { report_net $name }
    if {![regexp {Number of loads: (\d+)} $text -> loads]} {
      error "cannot find the loads of the unannotated driver $name: $text"
    }
  }
  if {$kind eq "partial" || $loads} {
    incr counted
    puts $file "$kind\t$loads loads\t$name"
  } else {
    incr unloaded
    puts $file "$kind\tno load\t$name"
  }
}
close $file
if {$counted + $unloaded != $unannotated + $partial} {
  error "the annotation report names [expr {$counted + $unloaded}] drivers and counts [expr {$unannotated + $partial}]"
}
puts "FLAT unannotated $counted $unloaded"

# Read the top's constraints in this mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Worst slack of a path type over every path group, through some pins if given
proc worst {type {through {}}} {
  set options [list -path_delay $type -group_path_count 1 -endpoint_path_count 1]
  if {[llength $through]} {
    lappend options -through $through
  }
  set found [list none - -]
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    if {[lindex $found 0] eq "none" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

# Slice pins by the paths they lie on
set crossbar {rd_a_* rd_b_*}
set commands {step_a_valid step_a_row* step_a_mask* step_a_transpose step_a_block* step_a_cycle* step_a_stage_row*
  step_b_valid step_b_row* step_b_mask* step_b_transpose step_b_block* step_b_cycle* step_b_stage_row*
  fill_cmd_* pop_a_* pop_b_*}

proc slice_pins {blocks patterns} {
  set pins {}
  foreach instance $blocks {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
  }
  return $pins
}

if {$::env(FLAT_REPORT) eq "timing"} {

  # Report the worst setup and hold paths
  foreach {type label} {max setup min hold} {
    lassign [worst $type] slack from to
    puts "FLAT $label $slack $from $to"
    with_output_to_variable text {
      report_checks -path_delay $type -group_path_count 10 -endpoint_path_count 1 -format end
      report_checks -path_delay $type -group_path_count 3 -fields {slew cap fanout} -digits 1
    }
    set file [open $out/$label.rpt w]
    puts $file $text
    close $file
  }

  # Report the worst paths through each kind of slice pin
  set groups [list crossbar_out $crossbar crossbar_in {xbar_a_data* xbar_b_data*} commands $commands \
    reports {step_a_pop step_b_pop fill_pop stage_a_write stage_b_write} fill_data {fill_data*} \
    operands {opa_data* opb_data*} reset {rst_n}]
  foreach {group patterns} $groups {
    set pins [slice_pins $blocks $patterns]
    if {[llength $blocks] && ![llength $pins]} {
      error "no slice pins match group $group"
    }
    if {![llength $pins]} {
      continue
    }
    foreach {type label} {max setup min hold} {
      lassign [worst $type $pins] slack from to
      puts "FLAT boundary $group $label $slack $from $to"
    }
  }

} else {

  # Clock arrival at every register
  set file [open $out/arrivals.tsv w]
  set count 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
      with_output_to_variable text { report_arrival -digits 6 $pin }
      if {[regexp "\\($name \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts $file "$name\t[get_full_name $pin]\t$cell\t$early\t$late"
        incr count
      }
    }
  }
  close $file
  puts "FLAT arrivals $count"

  # Registers on port paths
  set file [open $out/port_registers.tsv w]
  foreach input [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $input -endpoints_only -flat] {
      puts $file "port\tin\t[get_full_name $input]\t[get_full_name $pin]"
    }
  }
  foreach output [all_outputs] {
    foreach pin [get_fanin -to $output -startpoints_only -flat] {
      puts $file "port\tout\t[get_full_name $output]\t[get_full_name $pin]"
    }
  }

  # Registers on slice boundary paths
  foreach {group patterns} [list crossbar $crossbar broadcast $commands] {
    foreach pin [slice_pins $blocks $patterns] {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        puts $file "$group\tlaunch\t[get_full_name $pin]\t[get_full_name $start]"
      }
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        puts $file "$group\tcapture\t[get_full_name $pin]\t[get_full_name $end]"
      }
    }
  }
  close $file
  puts "FLAT port registers written"
}

puts "FLAT done"
