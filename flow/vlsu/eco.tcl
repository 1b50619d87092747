# Top timing repair on the routed database

source flow/vlsu/setup.tcl
set ::clock_tree_built 1
open_stage $build route $sdc $top_layer $lane_libraries {SS FF}
set_propagated_clock [all_clocks]
set reports $build/reports
source flow/lib/eco.tcl

# Read the router's own repair settings and commands
source $::env(PNR_SETTINGS)
source $::env(PNR_ROUTED_REPAIR)

# Take out the hold buffers that paths under 15 ps of setup can spare, keeping 5 ps of hold
# The route stage repairs hold on global-route estimates, which put up to five buffers on some chaining
# inputs of the east lanes. Routed, those had 80 ps of hold in hand at FF and missed setup at SS by 130 ps.
# Sign-off read the chaining inputs' setup 5 to 8 ps under the router, and their hold as the router does,
# so the limit is on setup and the margin is that of the router's own hold repair.
# Then split the nets within 10% of the slew limit, which repair leaves where a long wire comes from a lane pin
read_routed_parasitics $build $kit
set slow_pins [find_slow_pins $reports/eco_slow_pins.txt 0.1]
route_changes $reports eco_split {
    remove_spare_hold_buffers 5.0 15.0
    split_slow_nets $slow_pins BUFx6f_ASAP7_75t_R
}

# Speed up the paths that the last sign-off run passed by less than 10 ps
swap_listed_paths flow/vlsu/setup_endpoints.txt

# Repair the last setup and hold misses, without crosstalk
# The router's own slew repair is left out, since its buffers on nets over the lanes cost more than they
# mend, and a second incremental route in the session overflowed.
repair_aim_plain
repair_routed_setup_hold $kit

# Report on extracted wires
read_routed_parasitics $build $kit
report_stage_timing $reports eco

save_stage $build eco
