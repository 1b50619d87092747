# Lane clock tree

source flow/vlsu_lane/setup.tcl
open_stage $build place $sdc $top_layer {} {SS FF}
set reports $build/reports
file mkdir $reports

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Build the tree for the registers, clock gates and SRAM clock pins
# The builder spends skew on setup unless it is bounded, and the port budgets allow 30 ps about the mean.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load, then setup and hold at both corners
# Hold is repaired to 20 ps: with 10 here and 8 on the global routes, sign-off left +3.1 ps at FF, and hold
# inside a block reads some picoseconds worse in flat timing across the top than in the block alone.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

# Pad the chaining inputs' short branches at their endpoints, then repair the rest of hold
pad_input_endpoints [get_ports {chn_ld_ready* chn_st_valid chn_st_data* chn_st_stream* chn_st_last}] 20 20 BUFx2_ASAP7_75t_R
repair_timing -hold -hold_margin 20
detailed_placement
check_placement
estimate_parasitics -placement

# Report timing at both corners
report_stage_timing $reports cts
report_clock_latency > $reports/cts_latency.txt
check_constraints $reports/cts_unconstrained.txt

save_stage $build cts
