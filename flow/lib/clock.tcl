# Clock gate copies

# Split sinks, each {iterm x y}, in halves across their longer side until every group is small and close
proc split_sinks {sinks max_count max_span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max_count && max($width, $height) <= $max_span} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
        [split_sinks [lrange $sorted $half end] $max_count $max_span]
}

# Place a cell at the centre of its group of sinks
proc place_at_centre {inst group} {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
}

# Give each local group of a clock gate's sinks its own copy of the gate
# A gate that drives registers across the strip otherwise gets a deep tree of its own behind it, which comes
# 100 to 200 ps after the free registers and drags the mean arrival, from which the port budgets count.
proc copy_clock_gates {max_count max_span_um} {
    set block [ord::get_db_block]
    set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
    set copies 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match ICG* [$master getName]]} continue

        # Group the sinks by place
        set sinks {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        set groups [split_sinks $sinks $max_count $max_span]
        if {[llength $groups] < 2} continue

        # Make a copy for every group but the first, on the gate's inputs
        set number 0
        foreach group [lrange $groups 1 end] {
            incr number
            set name "[$gate getName]_copy$number"
            set copy [odb::dbInst_create $block $master $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            place_at_centre $copy $group
            incr copies
        }
        place_at_centre $gate [lindex $groups 0]
    }
    puts "clock gates: $copies copies made"
}
