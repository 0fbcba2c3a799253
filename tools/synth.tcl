# Synthesis of one level

# Read arguments
set options [dict create -macros {} -vt {L} -threads 8 -reset {}]
set rtl_files {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  if {[string match -* $word]} {
    set argv [lassign $argv value]
    dict set options $word $value
  } else {
    lappend rtl_files $word
  }
}
foreach required {-top -out -sdc} {
  if {![dict exists $options $required]} {
    error "synth.tcl: $required is missing"
  }
}
set top [dict get $options -top]
set out [dict get $options -out]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
puts "synthesis of $top: [llength $rtl_files] RTL files, flavours [dict get $options -vt]"

# Read slow-corner libraries
# The first flavour named gives the flops and clock buffers. Macros come last,
# since the first library sets the units.
foreach vt [dict get $options -vt] {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
}
foreach macro [dict get $options -macros] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [dict get $options -vt] {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [dict get $options -macros] {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells
# The small x1p/xp cells are barred as in the platform. Flops and latches
# without a scan twin are barred too (DFFHQx4, falling-edge and asynchronous
# ones), so that every register can be swapped to SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set primary [lindex [dict get $options -vt] 0]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$primary H] -low [list TIELOx1_ASAP7_75t_$primary L]

# Keep registers
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the register-by-register checks of sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
if {[dict get $options -reset] ne ""} {
  set_reset_inputs [dict get $options -reset]
}
read_rtl -top $top $rtl_files
set_thread_count [dict get $options -threads]
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Leave the clock tree out of port paths
# Port budgets count from the mean clock arrival at the registers, so the
# depth of the tree neither delays an input nor shortens an output.
set_layout_estimate -figures {latency 0}

# Synthesize
synthesize -stages $out/stages

# Write results
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_results
