# ECO on a level's routed base

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS)/eco_edits.tcl
load_design eco_base.odb eco_base.sdc
set block [ord::get_db_block]
puts "eco: base holds [llength [$block getInsts]] instances"

# Note the base's long wires where the level asks for the detour check
if { [info exists ::env(ECO_REROUTE_DETOURS)] && $::env(ECO_REROUTE_DETOURS) } {
  set base_wires [eco_long_wires]
}

# Note every base cell's place
set base_places [eco_base_places]

# Clear the filler cells from the free sites, and keep the global routes of
# every net that the patch leaves alone. At the top, the slices, the
# crossbar's repeaters and the clock trunk are not touched.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Apply the patch
lassign [eco_apply_edits $::env(ECO_EDITS)] added touched seeds
puts "eco: [llength $added] cells added, [llength $touched] nets touched"

# Buffer the input ports that the patch reads
lassign [eco_port_buffers $touched BUFx2_ASAP7_75t_L] port_buffers port_nets
set touched [concat $touched $port_nets]

# Place the new cells into free sites next to their loads and drivers, and
# the port buffers next to their ports
eco_seed_locations $added $seeds
set added [concat $added $port_buffers]
eco_legalize $added

# Buffer the new flops that would miss hold
set buffers [eco_hold_buffers $added $::env(HOLD_SLACK_MARGIN) BUFx2_ASAP7_75t_L]
if { [llength $buffers] > 0 } {
  eco_seed_locations $buffers
  eco_legalize $buffers
  set added [concat $added $buffers]
}

# Take the new loads off base nets that are short of setup slack
if { [info exists ::env(ECO_ISOLATE_MARGIN)] } {
  set buffers [eco_isolate_loads $added $::env(ECO_ISOLATE_MARGIN) BUFx2_ASAP7_75t_L $::env(ECO_BASE_SPEF)]
  if { [llength $buffers] > 0 } {
    eco_seed_locations $buffers
    eco_legalize $buffers
    set added [concat $added $buffers]
  }
}

# Repair slew and load on the nets of the new cells
set nets $touched
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [eco_signal_net $iterm] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
}
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set repaired [eco_repair_design [lsort -unique $nets] $slew_margin 10 $added]
eco_restore_places $base_places $added
if { [llength $repaired] > 0 } {
  eco_legalize $repaired
  set added [lsort -unique [concat $added $repaired]]
}
global_connect

# Route the touched nets again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [eco_signal_net $iterm] ne "NULL" } {
      lappend touched [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Repair setup through the new cells on the global routes
# On placement estimates the repair found nothing to do in the slice's
# patch, whose extracted wires then missed setup by 9 ps.
set_propagated_clock [all_clocks]
global_route -start_incremental
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set resized [eco_repair_timing $added [lsort -unique $touched] $::env(ECO_SETUP_MARGIN)]
} else {
  set resized [eco_repair_timing $added]
}
eco_restore_places $base_places [concat $added $resized]
if { [llength $resized] > 0 } {
  eco_legalize $resized
  global_connect
}
global_route -end_incremental

# Route until no marker is left
# At the top one call stopped with 27 knots beside the control strip.
source [file join [file dirname [file normalize [info script]]] route_clean.tcl]
route_until_clean $::env(REPORTS_DIR)/eco_route_drc.rpt eco

# Route again the base nets that the route took round a detour
if { [info exists base_wires] } {
  eco_reroute_detours $base_wires $::env(REPORTS_DIR)/eco_detour_drc.rpt
}

# Every base cell stands where it stood
set moved [eco_restore_places $base_places $added]
if { $moved > 0 } {
  utl::error FLW 945 "eco: $moved base cells had moved after the legalizer"
}

# Fill the free sites again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report and write the database for the final stage
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
