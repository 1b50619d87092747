# Top ECO constraints for the chip

source flow/vlsu/setup.tcl
set build $::env(ECO_BUILD)
set kit $::env(KIT_COPY)
set lane_views $::env(LANE_ECO_VIEWS)
set mode $::env(SDC_MODE)
file mkdir $build/views

# Read one mode's constraints on the routed ECO top and write them out
# The port delays count from the registers' mean clock arrival, which the constraints work out from the
# routed tree with a helper of the sign-off command, so the copy for the chip holds the plain figures.
set ::clock_tree_built 1
open_stage $build final constraints/vlsu.$mode.sdc $top_layer [dict create SS $lane_views/vlsu_lane_slow.lib]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/views/vlsu.$mode.sdc
