# Top clock tree

source flow/vlsu/setup.tcl
open_stage $build place $sdc $top_layer $lane_libraries {SS FF}
set reports $build/reports
file mkdir $reports

# Estimate clock wires on M5, where the trunk along the strip is routed
set_wire_rc -clock -layer M5

# Build the clk tree from the west edge along the strip to the lanes' clock pins and the top's registers,
# and the hclk tree at the west end
# The lanes' views carry their own tree's latency, against which the builder balances the lane pins.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_tree_skew.txt
report_clock_latency > $reports/cts_latency.txt

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load, then setup and hold at both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# Report timing at both corners
report_stage_timing $reports cts
report_checks -path_delay min -scenes ff -to [get_pins u_lane*/*] > $reports/cts_lane_hold.txt
report_checks -path_delay max -scenes ss -to [get_pins u_lane*/*] > $reports/cts_lane_setup.txt
check_constraints $reports/cts_unconstrained.txt {u_lane*/rst_n}

save_stage $build cts
