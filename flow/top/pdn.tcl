# smf_top power grid

source $::env(FLOORPLAN_DIR)/geometry.tcl

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and channel stripes
# M5 stripes serve only the rows in the channels, the control strip and the
# edge rows. The slices' own M5 keeps them out of the slice outlines.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5 $::floorplan(m5)
add_pdn_stripe -grid top -layer M5 -width [dict get $m5 width] -spacing [dict get $m5 spacing] \
    -pitch [dict get $m5 pitch] -offset [dict get $m5 offset]

# M8 rows
# Each row lies under a row of bumps, and only these rows drop into the
# slices, so that M6 over the slices stays free for the crossbar.
lassign $::floorplan(core) core_x0 core_y0 core_x1 core_y1
foreach row $::floorplan(m8_rows) {
    lassign $row first width spacing pairs
    add_pdn_stripe -grid top -layer M8 -starts_with POWER -width $width -spacing $spacing \
        -pitch [expr {2 * ($width + $spacing)}] -offset [expr {$first - $core_y0}] \
        -number_of_straps $pairs -extend_to_boundary
}

# M9 straps under the bump columns
set m9 $::floorplan(m9)
add_pdn_stripe -grid top -layer M9 -starts_with POWER -width [dict get $m9 width] \
    -spacing [dict get $m9 spacing] -pitch [dict get $m9 pitch] \
    -offset [expr {[dict get $m9 offset] - $core_x0}] -extend_to_boundary

# Vias of the core grid
# The GDS merge joins cells of one name, and pdngen names a via by its cut
# array alone. With three columns the rail stacks took the name of the
# slice's M4-to-M5 vias (VIA45_1_3_58_58), and each took the other's shapes.
# Check the slice's DEF before changing the column limit.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5} -max_columns $::floorplan(rail_cut_columns)

# The cut pitches keep V6 and V8 at the spacing that the DRC deck asks for,
# which pdngen's own via arrays break. Without a row limit a stack under a
# 2 um M8 strap lands an M6 pad as tall as the strap, over the 0.64 um that
# M6 allows, and V6 and V7 arrays a row apart in length, which leaves the
# last V7 cuts short of their M7 enclosure.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $::floorplan(stack_cut_rows)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drops into the slices
# Few cut rows keep each stack short, so that it blocks few M6 tracks.
define_pdn_grid -macro -cells {smf_slice} -name slices -voltage_domains CORE -halo {0.54 0 0.54 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows $::floorplan(drop_cut_rows)
