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

# Extract the routed wires and pick the port budgets' reference on them
read_routed_parasitics $build $kit
read_constraints_again $sdc
report_stage_timing $reports eco_before

# Take out the hold buffers that paths under 25 ps of setup can spare, keeping 8 ps of hold
# The route stage repairs hold on global-route estimates, which put up to five buffers on some chaining
# inputs of the east lanes, with far more hold in hand once routed. The router reads hold at FF up to 7.2 ps
# better than sign-off at the lane pins, hence the margin.
# Then split the nets within 10% of the slew limit, which repair leaves where a long wire comes from a lane pin
set slow_pins [find_slow_pins $reports/eco_slow_pins.txt 0.1]
route_changes $reports eco_split {
    remove_spare_hold_buffers 8.0 25.0
    split_slow_nets $slow_pins BUFx6f_ASAP7_75t_R
}

read_routed_parasitics $build $kit
read_constraints_again $sdc

# Trim the lanes' clocks on the extracted wires, aiming at 20 ps of setup and 12 ps of hold on their inputs
# and keeping 10 ps of setup on their outputs
# The hold goal is the 8 ps of the repair below with 4 ps more, since the router reads hold at the lane pins
# up to 7.2 ps better than sign-off. A lane's outputs can hold the first trim back on hold buffers that the
# later clock leaves spare, so those are taken out and the lanes are trimmed once more. Spare ones are taken
# out up to 40 ps of setup here, because the kit update's slower wires and lane views otherwise found 221 on
# the chaining outputs, and the ECO would have taken each out of the frozen placement.
set lanes [get_cells -filter "ref_name==vlsu_lane" u_lane*]
set trim_cells {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
    BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
route_changes $reports eco_clock {
    trim_lane_clocks $lanes 20.0 12.0 10.0 0.5 $trim_cells
    remove_spare_hold_buffers 8.0 40.0
    trim_lane_clocks $lanes 20.0 12.0 10.0 0.5 $trim_cells
}

# Speed up the paths under 25 ps of setup that have 12 ps of hold to give
read_routed_parasitics $build $kit
read_constraints_again $sdc
swap_slow_paths 25.0 12.0

# Repair the last setup and hold misses, aiming at 20 ps of setup and 8 ps of hold
repair_routed_setup_hold $kit 20 8

# Report on extracted wires
read_routed_parasitics $build $kit
read_constraints_again $sdc
report_stage_timing $reports eco

save_stage $build eco
