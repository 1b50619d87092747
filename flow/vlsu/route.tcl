# Top routing

source flow/vlsu/setup.tcl
set ::clock_tree_built 1
open_stage $build cts $sdc $top_layer $lane_libraries {SS FF}
set_propagated_clock [all_clocks]
set reports $build/reports

# Read the router's own repair settings
source $::env(PNR_SETTINGS)

# Take the clock tree's non-default rule off the nets into the lanes' clock pins
# Their wider wires found no room among the lanes' north-edge pins, and the edge above u_lane2's clock pin
# stayed two tracks over in every global route.
for {set index 0} {$index < 8} {incr index} {
    set net [[[[ord::get_db_block] findInst u_lane$index] findITerm clk] getNet]
    $net setNonDefaultRule NULL
}

# Route globally up to M7, with M1 for pin access alone and M8 and M9 left to the power grid
# About 2,100 nets cross the strip at its busiest cut, on 4,250 tracks of M2, M4 and M6, which stay under
# half used. The capacity is cut by 0.1 on M2 and 0.05 above, since the only overflows left at 0.2 and 0.1
# were single tracks beside the lanes' pin edges. The guides are kept for the congestion map of the strip.
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3-$top_layer 0.05
file delete -force $reports/route_congestion.rpt $reports/route_congestion_repair.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt \
    -guide_file $reports/route_guides.txt -verbose
stop_on_overflow $reports/route_congestion.rpt 150 10

# Repair timing on the global routes and route the changes again
# Slew and load are not repaired again here. On the global routes repair_design buffered 75,000 nets
# (99,728 buffers, 10% more area) for wires that detour round the crowded strip and for nets over the lanes,
# which would fill the strip's tracks once more. Placement and the tree leave no slew or load limit broken.
# The port budgets keep the reference register that was picked as the stage opened. Picked again on the
# global routes, it moved this repair enough that the incremental route overflowed on 270 gcell edges in a
# trial, and the routed repair stage picks it on extracted wires in any case.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# Let up to 150 edges one track over and 10 two or three over pass to detailed routing
# The repair's changes put the strip's lower rows, where the first route already fills 121% of what
# detailed routing can in places, one track over the adjusted capacity on about a hundred edges. Detailed
# routing cleared 101 such edges, 7 of them two tracks over and one three, without a violation in trial T23c.
stop_on_overflow $reports/route_congestion_repair.rpt 150 10
estimate_parasitics -global_routing
report_stage_timing $reports route_global

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage $build route
