source flow/libraries.tcl
source flow/checks.tcl
read_db $build/3_taps.odb
read_constraints constraints/sru_func.sdc
check_constraints
check_macros

# The platform gives M8 and M9 no resistance, which stops the power-grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpins on M1 and M2, straps on M5 and M6 over logic and macros, and an M8 and M9 mesh that carries
# the block's supply pins. pdngen joins straps only where they cross, so M7 straps tie the horizontal M6
# straps to the horizontal M8 mesh. At one pair every 40 um (4% of the M7 tracks) the first routed
# sign-off run read 3.12% of static drop on VSS at a line macro, against 3%, with signals using 0.3% of
# M7; a pair every 20 um halves the M6 run to the nearest strap for 8% of the tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 20.0 -offset 10.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 16.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays from M6 up break the V6 spacing rule, and those between M8 and M9 the GDS wires,
# so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE MACROS
define_pdn_grid -name tile -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid tile -layers {M4 M5}

# LINE MACROS
define_pdn_grid -name line -macro -cells {fakeregfile_32x46 fakeregfile_64x64} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid line -layers {M4 M5}

pdngen
check_supplies floorplan

write_db $build/4_pdn.odb
