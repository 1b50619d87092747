# Lane views for the top

source flow/vlsu_lane/setup.tcl
set writing_views 1
file mkdir $build/views

# Write the abstract and the slow corner's timing model
# Each corner's model is written in a session of its own, because with several corners loaded the fast model
# takes the slow clock-to-output and hides hold misses at the top.
set ::clock_tree_built 1
open_stage $build final $sdc $top_layer
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_abstract_lef -bloat_occupied_layers $build/views/vlsu_lane.lef
write_timing_model -library_name vlsu_lane_slow -cell_name vlsu_lane $build/views/vlsu_lane_slow.lib
