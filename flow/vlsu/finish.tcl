# Top finish

source flow/vlsu/setup.tcl
set ::clock_tree_built 1
open_stage $build eco $sdc $top_layer $lane_libraries {SS FF}
set_propagated_clock [all_clocks]
set reports $build/reports

# Fill the rows, with the widest decap cells first as the platform's own fill list has them
# One- and two-site fillers alone made 1.8 million instances of the top, most of its database.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Check the routing with the fill in place
detailed_route -check_only -output_drc $reports/finish_drc.rpt

# Save before extraction, which drops the router's patches
save_stage $build final
write_verilog $build/final.v

# Extract and report timing at both corners
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
read_constraints_again $sdc
report_stage_timing $reports finish
report_cell_usage > $reports/finish_cells.txt
