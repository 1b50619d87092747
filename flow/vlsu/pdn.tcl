# Top power grid

source flow/vlsu/setup.tcl
open_stage $build floorplan $sdc $top_layer $lane_libraries

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5 and M6 for the top's own cells, which end at the lanes
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Build the mesh above the lanes on M7, M8 and M9, with the supply pins on M9
# The M7 pitch is a ninth of the lanes' pitch of 104.544 um, and the offset puts a VDD strap over the middle
# of each lane's M6 supply stripes, where each lane draws its 43 mA. With a 10.8 um pitch the nearest strap
# lay 5 to 6 um away, and the drop along the lanes' stripes took the top over its 2.4% on VDD.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 11.616 -offset 10.246
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Connect the layers
# The cut pitches keep the V6 and V8 arrays at the deck's spacing, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the lanes' M6 supply pins to the M7 straps above them
define_pdn_grid -name lanes -macro -cells vlsu_lane -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build pdn
