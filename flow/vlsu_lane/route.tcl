# Lane routing

source flow/vlsu_lane/setup.tcl
set ::clock_tree_built 1
open_stage $build cts $sdc $top_layer {} {SS FF}
set_propagated_clock [all_clocks]
set reports $build/reports

# Route globally up to M6, with M1 for pin access alone
# Overflow stops the stage here, before detailed routing, with the crowded places in the report.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3-$top_layer 0.2
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
stop_on_overflow $reports/route_congestion.rpt

# Repair on the global routes and route the changes again
global_route -start_incremental
estimate_parasitics -global_routing
read_constraints_again $sdc
repair_design
repair_timing -setup -setup_margin 5

# Pad the chaining inputs' short branches at their endpoints, then repair the rest of hold
pad_input_endpoints [get_ports {chn_ld_ready* chn_st_valid chn_st_data* chn_st_stream* chn_st_last}] 20 20 BUFx2_ASAP7_75t_R
repair_timing -hold -hold_margin 20
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
stop_on_overflow $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
read_constraints_again $sdc
report_stage_timing $reports route_global

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage $build route
