# Lane views for the top

source flow/vlsu_lane/setup.tcl
set writing_views 1
open_stage $build place $sdc $top_layer
file mkdir $build/views

# Write the abstract and the slow corner's timing model
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build/views/vlsu_lane.lef
write_timing_model -library_name vlsu_lane_ss -cell_name vlsu_lane $build/views/vlsu_lane_ss.lib
