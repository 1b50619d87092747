# Hold padding at the endpoints of inputs

# Delay each endpoint that the given inputs reach too early, at the endpoint's own pin
# Repair puts its hold buffers on the first net of a failing path. For a lane input that is the net of the
# port buffer, so the delay also lands on the long branches whose setup the top needs. Here a cell at a time
# goes in front of the endpoint alone, until its hold has the margin, and only while the endpoint's setup
# stays the given room above the worst setup from that input, so that the pin's setup arc does not move.
proc pad_input_endpoints {ports hold_margin setup_room cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set padded 0
    set kept {}
    set ends {}
    foreach port $ports {
        set input_setup [get_property $port slack_max]
        foreach path_end [sta::find_timing_paths -path_delay min -from $port -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $hold_margin] {
            set endpoint [get_property $path_end endpoint]
            if {[get_cells -quiet -of_objects $endpoint] eq ""} continue
            set name [get_full_name $endpoint]
            dict set ends $name 1
            for {set step 0} {$step < 6} {incr step} {
                set pin [get_pins $name]
                if {[get_property $pin slack_min] >= $hold_margin} break
                if {[get_property $pin slack_max] < $input_setup + $setup_room} {
                    dict set kept $name 1
                    break
                }
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] \
                    [expr {double($y) / $dbu}]] -buffer_name pad -net_name pad
                incr padded
            }
        }
    }
    puts "hold: $padded padding cells at [dict size $ends] endpoints of the inputs,\
        [dict size $kept] left to repair since their setup is close to the input's worst"
}
