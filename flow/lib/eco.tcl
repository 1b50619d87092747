# Repairs on a routed database

# List the load pins whose slew is within a share of the library's limit, from a report written now
# The design's limit is tightened for the report alone, since sign-off's own extraction read slews some
# percent above the router's on the same wires.
proc find_slow_pins {report share} {
    set_max_transition [expr {320.0 * (1.0 - $share)}] [current_design]
    report_check_types -max_slew -violators > $report
    set_max_transition 320.0 [current_design]
    set pins {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $file
    return $pins
}

# Split the routed nets into slow load pins with buffers along their run
# Repair leaves a net alone whose long wire comes straight from a block's pin. Each such load gets a buffer
# every 90 um of the straight way from its driver, placed from the load back, and the net's wires are taken
# up, so that incremental routing lays them again.
proc split_slow_nets {pins buffer_cell} {
    set db_block [ord::get_db_block]
    set dbu [$db_block getDbUnitsPerMicron]
    set split 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x1 y1
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x2 y2
        set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
        set count [expr {max(1, int(ceil($length / 90.0)) - 1)}]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$db_net getWire]
        }
        set target $name
        for {set step $count} {$step >= 1} {incr step -1} {
            set share [expr {double($step) / ($count + 1)}]
            set x [expr {($x1 + $share * ($x2 - $x1)) / $dbu}]
            set y [expr {($y1 + $share * ($y2 - $y1)) / $dbu}]
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $target] -location [list $x $y] \
                -buffer_name split -net_name split]
            set target [get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction==input"]]
        }
        incr split
    }
    puts "eco: $split slow nets split, of [llength $pins] pins over the slew limit"
}

# Route the changes of a repair step, with the capacity of the route stage
# The strip's lower rows stay up to three tracks over the adjusted capacity after the route stage, which
# detailed routing clears, so the route stage's allowance holds here too.
proc route_changes {reports name changes} {
    set_global_routing_layer_adjustment M2 0.1
    set_global_routing_layer_adjustment M3-$::top_layer 0.05
    file delete -force $reports/${name}_congestion.rpt
    global_route -start_incremental
    uplevel 1 $changes
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
    stop_on_overflow $reports/${name}_congestion.rpt 150 10
    detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64
}

# Extract the routed wires and read them back from SPEF
# The slews that the timer reads from the extraction held in memory stayed under the limits on nets that
# the written SPEF, which sign-off reads, showed up to 90 ps over.
proc read_routed_parasitics {build kit} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/eco.spef
    read_spef $build/eco.spef
}

# Remove the hold buffers that paths short of setup can spare
# Hold repair on global-route estimates can put a chain of buffers on a path whose routed hold then has far
# more in hand than it needs. On each path under the setup limit, the hold buffers are taken out in turn while
# the worst hold slack through them, less their delays, stays above the margin.
proc remove_spare_hold_buffers {margin limit} {
    set spare {}
    foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack] {
        set room {}
        set chain {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || ![string match hold* [get_full_name $cell]]} continue
            set input [get_pins -of_objects $cell -filter "direction==input"]
            set delay [expr {[get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall]}]
            set slack [get_property $pin slack_min]
            if {$room eq "" || $slack < $room} { set room $slack }
            lappend chain [list [get_full_name $cell] $delay]
        }
        if {$room eq ""} continue
        set room [expr {$room - $margin}]
        foreach link [lsort -real -decreasing -index 1 $chain] {
            lassign $link name delay
            if {$delay > $room || [dict exists $spare $name]} continue
            dict set spare $name [get_full_name [get_property $path_end endpoint]]
            set room [expr {$room - $delay}]
        }
    }

    # Take each buffer out alone and clear the wires of the joined net
    dict for {name endpoint} $spare {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
        remove_buffers $name
        foreach load $loads {
            set db_net [[sta::sta_to_db_pin $load] getNet]
            if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$db_net getWire]
            }
        }
        puts "eco: removed $name, a hold buffer on the way to $endpoint"
    }
    puts "eco: [dict size $spare] spare hold buffers removed"
}

# Swap the logic on the worst path to each endpoint under the setup margin to SLVT
# An endpoint with less hold than hold_room at FF is left alone, since the faster cells shorten its early
# paths too. Registers, hold buffers and the lanes keep their cells, and each swap keeps the footprint, so
# no wire moves.
proc swap_slow_paths {setup_margin hold_room} {
    set swapped {}
    set endpoints 0
    foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin -sort_by_slack] {
        set endpoint [get_property $path_end endpoint]
        if {[get_property $endpoint slack_min] < $hold_room} continue
        incr endpoints
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq "" || [dict exists $swapped [get_full_name $cell]]} continue
            if {[string match hold* [get_full_name $cell]]} continue
            set master [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master]} continue
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
            set target [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
            if {$target eq ""} continue
            replace_cell $cell $target
            dict set swapped [get_full_name $cell] $master
        }
    }
    puts "eco: [dict size $swapped] cells swapped to SLVT on the paths to $endpoints endpoints under $setup_margin ps"
}
