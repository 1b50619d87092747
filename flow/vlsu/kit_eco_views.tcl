# Top ECO views for the chip

source flow/vlsu/setup.tcl
set build $::env(ECO_BUILD)
set kit $::env(KIT_COPY)
set lane_views $::env(LANE_ECO_VIEWS)
set lane_libraries [dict create SS $lane_views/vlsu_lane_slow.lib TT $lane_views/vlsu_lane_typical.lib \
    FF $lane_views/vlsu_lane_fast.lib]
set views $build/views
file mkdir $views

set corner $::env(VIEW_CORNER)
set name [dict get {SS slow TT typical FF fast} $corner]

# Copy the constraints without the input drivers
# The chip times its own drivers, and a driver left in would be counted into every arc from a port.
set common [open constraints/vlsu.common.sdc]
set text [read $common]
close $common
set kept {}
set taken 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr taken
        continue
    }
    lappend kept $line
}
if {$taken != 1} {
    error "expected one set_driving_cell line in constraints/vlsu.common.sdc, found $taken"
}
set copy [open $views/vlsu.common.$name.sdc w]
puts -nonewline $copy [join $kept "\n"]
close $copy
set mode [open $sdc]
set text [read $mode]
close $mode
if {[regsub {source constraints/vlsu\.common\.sdc} $text "source $views/vlsu.common.$name.sdc" text] != 1} {
    error "$sdc does not source constraints/vlsu.common.sdc once"
}
set copy [open $views/vlsu.func.$name.sdc w]
puts -nonewline $copy $text
close $copy

# Write the timing model of one corner in a session of its own, and the abstract with the slow one
set ::clock_tree_built 1
open_stage $build final $views/vlsu.func.$name.sdc $top_layer $lane_libraries $corner
set_propagated_clock [all_clocks]
read_spef $build/final.spef
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/vlsu.lef
}
write_timing_model -library_name vlsu_$name -cell_name vlsu $views/vlsu_$name.lib
