# Power grid

# Connect cell and macro supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with block pins on M9 where the chip's grid lands
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Follow the rows with the kit's M1 and M2 rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strap M5 to M7 over the cells
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Carry the chip's grid on M8 and M9.
# A rail repeats every 50/3 um, with the other rail halfway between, so each
# 16 um bump (VDD at x = 12.5 + 50i, VSS 25 um east) covers an M9 strap of
# its own rail and none of the other.
# Start both with VDD: left to itself pdngen put VSS first, under the VDD bumps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 6.733 -pitch 16.667 -offset 11.7 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 6.733 -pitch 16.667 -offset 11.7 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts 45 nm apart, as the deck wants; pdngen's default array
# puts them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

add_pdn_connect -grid core -layers {M7 M8}

# Space the V8 cuts so that the M8 to M9 arrays stream out clean
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach each macro's M4 supply pins through M5 straps over it, joined to the
# core grid's M6
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
