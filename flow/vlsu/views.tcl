# Top views for the chip: the abstract, and the timing model of the corner in VIEW_CORNER
# Each corner's model is written in a session of its own, because with several corners loaded the fast model
# takes the slow clock-to-output and hides hold misses in the chip. The abstract is written with the slow model.
# The models are written from a copy of the constraints without the input drivers, since the chip times its
# own drivers; a driver left in would be counted into every arc that starts at a port, the clocks' too.

source flow/vlsu/setup.tcl
set views $build/views
file mkdir $views

set corner $::env(VIEW_CORNER)
set name [dict get {SS slow TT typical FF fast} $corner]

# Copy the constraints without the driving-cell line, and stop if it is not there to take out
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

set ::clock_tree_built 1
open_stage $build final $views/vlsu.func.$name.sdc $top_layer $lane_libraries $corner
set_propagated_clock [all_clocks]
read_spef $build/final.spef
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/vlsu.lef
}
write_timing_model -library_name vlsu_$name -cell_name vlsu $views/vlsu_$name.lib
