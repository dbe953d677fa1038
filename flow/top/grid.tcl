# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 are thin for their width, so their straps stand dense: the banks draw about 40 mW each
# through the M7 straps that cross their M6 supply pins, and the top's share of the drop is 1.4%
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants V6 and V8 cuts further apart than the default via arrays place them, here and at the banks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks, pins on M6
define_pdn_grid -name banks -voltage_domains CORE -macro -cells tsf_bank -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs, pins on M4
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram7_64x256} -halo {1.5 1.08 1.5 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
