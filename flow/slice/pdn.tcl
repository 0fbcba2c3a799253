# Slice power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M1 and M2 rails on every row, M5 stripes across the whole core. The M5
# stripes are the slice's supply pins, which the top reaches from above at
# its drop rows. Each net has a stripe every 4.32 um, the other net halfway
# between. The stripes are 0.312 um wide, the width in the M5 width table
# nearest above the 0.288 um of the floorplan.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 1.848 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grid
# The macros' supply pins are M4 bars across their whole width, so the M5
# stripes that cross them connect straight down.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
