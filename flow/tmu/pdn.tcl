add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the spine's M5 and M6 stripes, M7 straps over the banks and an
# M8 and M9 mesh for the supply
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.2
# M8 and M9 carry only supply, so their straps are as wide as one pair in
# each 5.4 um allows: wide straps on a long parallel run need 1.0 um apart,
# and at 1.805 um and wider a via from below needs two cuts
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 spacing needs the wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks take their supply at their M6 pins from the M7 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells tmu_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# The core's M5 pitch leaves the 8.4 um wide tap queue memories one or two
# stripes of each supply, and they dropped 10 mV more than the logic around
# them (run top-route-1), so the memories get M5 stripes of their own at a
# quarter of that pitch, tied to the M6 stripes.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
