# Top level setup

set block vlsu
set build build/vlsu
set sdc constraints/vlsu.func.sdc
set top_layer M7
set lane_views build/vlsu_lane/views
set lane_libraries [list $lane_views/vlsu_lane_slow.lib]

source flow/lib/kit.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
