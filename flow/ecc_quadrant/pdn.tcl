# Quadrant power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the strips and channels, M7 straps, M8 and M9 meshes
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}

# The kit's via arrays break cut spacing above M5 unless the cut pitch is given. Without it the V6
# arrays of the rails' stacks up to M7 stood 34 nm apart, against 45 nm in the deck (V6.S.1-2-3).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles, fed through their M6 straps
define_pdn_grid -name tiles -macro -cells {ecc_tile} -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
