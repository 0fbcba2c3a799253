# Slice power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M1 and M2 rails on every row, M5 stripes across the whole core. The M5
# stripes are the slice's supply pins, which the top reaches from above only
# at its drop straps, so the current runs along them between the straps.
# Each net has a stripe 0.408 um wide every 2.16 um, the other net halfway
# between. At 0.312 um every 4.32 um, fed at the drop straps alone, the
# drop reached 0.75% at the staging macros against the slice's 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.672 -pitch 2.16 -offset 1.08 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grid
# The macros' supply pins are M4 bars across their whole width, so the M5
# stripes that cross them connect straight down.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
