# Lane timing view at the typical or fast corner

source flow/vlsu_lane/setup.tcl
set writing_views 1
file mkdir $build/views

# Write the timing model of the corner in VIEW_CORNER
set corner $::env(VIEW_CORNER)
set name [dict get {TT typical FF fast} $corner]
set ::clock_tree_built 1
open_stage $build final $sdc $top_layer {} $corner
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_timing_model -library_name vlsu_lane_$name -cell_name vlsu_lane $build/views/vlsu_lane_$name.lib
