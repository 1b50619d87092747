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

# Delay the clock pins of the lanes that the tree reaches early, to within the tolerance of the latest one
# Each early lane gets buffers in front of its clock pin, one at a time. A buffer that leaves the lane further
# from the latest lane's arrival at the slow corner than it was is taken out again.
proc align_lane_clocks {pins tolerance cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set arrivals {}
    foreach pin $pins {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    dict for {name arrival} $arrivals {
        for {set count 0} {$count < 6 && $target - $arrival > $tolerance} {incr count} {
            set pin [get_pins $name]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}]] -buffer_name lane_clock_delay -net_name lane_clock_delay]
            [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
            estimate_parasitics -placement
            set later [get_property [get_pins $name] arrival_max_rise]
            if {abs($later - $target) >= abs($arrival - $target)} {
                remove_buffers [get_full_name $buffer]
                estimate_parasitics -placement
                break
            }
            set arrival $later
            incr added
        }
        puts [format "clock: %s arrives at %.1f ps, the latest lane at %.1f ps" $name $arrival $target]
    }
    puts "clock: $added buffers in front of early lanes' clock pins"
}

# Worst slack over the paths that the arguments of find_timing_paths select
proc worst_path_slack {args} {
    set ends [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "clock: no timed path $args"
    }
    get_property [lindex $ends 0] slack
}

# Setup at SS and hold at FF of the paths into a lane's input pins, and setup of the paths out of the lane
proc lane_window {lane} {
    set inputs [get_pins -of_objects $lane -filter "direction==input"]
    list [worst_path_slack -path_delay max -scenes ss -to $inputs] \
        [worst_path_slack -path_delay min -scenes ff -to $inputs] \
        [worst_path_slack -path_delay max -scenes ss -from $lane]
}

# Trim each lane's clock on the routed top, so that its inputs' setup and hold keep their goals alike
# The tree aligns the lanes on placement estimates. On routed wires they spread over 43 ps at SS in T25, and
# the early ones missed setup on chn_ld_ready with 30 to 42 ps of hold in hand. A buffer at a lane's clock
# pin raises its inputs' setup, lowers their hold and lowers its outputs' setup. Each buffer added is the
# cell that leaves the smaller of the inputs' setup and hold, less their goals, highest, and it stays only
# where that gains min_gain ps and the outputs keep output_floor ps. The changed nets have no parasitics
# until they are routed and extracted again.
proc trim_lane_clocks {lanes setup_goal hold_goal output_floor min_gain cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    foreach lane $lanes {
        set name [get_full_name $lane]
        lassign [lane_window $lane] setup hold output
        set score [expr {min($setup - $setup_goal, $hold - $hold_goal)}]
        puts [format "clock: %s inputs setup %.1f ps, hold %.1f ps, outputs setup %.1f ps" $name $setup $hold $output]
        for {set count 0} {$count < 4} {incr count} {
            set pin [get_pins $name/clk]
            set db_net [[sta::sta_to_db_pin $pin] getNet]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location \
                [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name lane_clock_delay \
                -net_name lane_clock_delay]
            set buffer [get_full_name $buffer]
            [sta::sta_to_db_net [get_nets -of_objects [get_pins $name/clk]]] setSigType CLOCK
            set best {}
            foreach cell $cells {
                replace_cell [get_cells $buffer] [lindex [get_lib_cells */$cell] 0]
                lassign [lane_window $lane] new_setup new_hold new_output
                set new_score [expr {min($new_setup - $setup_goal, $new_hold - $hold_goal)}]
                puts [format "clock: %s with %s: inputs setup %.1f ps, hold %.1f ps, outputs setup %.1f ps" \
                    $name $cell $new_setup $new_hold $new_output]
                if {$new_output < $output_floor} continue
                if {$best eq "" || $new_score > [lindex $best 0]} {
                    set best [list $new_score $cell $new_setup $new_hold $new_output]
                }
            }
            if {$best eq "" || [lindex $best 0] < $score + $min_gain} {
                remove_buffers $buffer
                break
            }
            lassign $best score cell setup hold output
            replace_cell [get_cells $buffer] [lindex [get_lib_cells */$cell] 0]
            if {[$db_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$db_net getWire]
            }
            incr added
            puts [format "clock: %s delayed by %s: inputs setup %.1f ps, hold %.1f ps, outputs setup %.1f ps" \
                $name $cell $setup $hold $output]
        }
    }
    puts "clock: $added buffers added in front of lanes' clock pins on the routed top"
}
