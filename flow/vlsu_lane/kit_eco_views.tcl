# Lane ECO views for the top

source flow/vlsu_lane/setup.tcl
set build $::env(ECO_BUILD)
set kit $::env(KIT_COPY)
set writing_views 1
file mkdir $build/views

# Write the timing model of the corner in VIEW_CORNER, and the abstract with the slow one
set corner $::env(VIEW_CORNER)
set name [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
open_stage $build final $sdc $top_layer {} $corner
set_propagated_clock [all_clocks]
read_spef $build/final.spef
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/vlsu_lane.lef
}
write_timing_model -library_name vlsu_lane_$name -cell_name vlsu_lane $build/views/vlsu_lane_$name.lib
