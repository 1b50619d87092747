# Lane finish

source flow/vlsu_lane/setup.tcl
set ::clock_tree_built 1
open_stage $build route $sdc $top_layer {} {SS FF}
set_propagated_clock [all_clocks]
set reports $build/reports

# Fill the rows
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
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
