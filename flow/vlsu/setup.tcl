# Top level setup

set block vlsu
set build build/vlsu
set sdc constraints/vlsu.func.sdc
set top_layer M7
set lane_views build/vlsu_lane/views
set lane_libraries [dict create SS $lane_views/vlsu_lane_slow.lib TT $lane_views/vlsu_lane_typical.lib \
    FF $lane_views/vlsu_lane_fast.lib]

source flow/lib/kit.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
