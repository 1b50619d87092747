# Top kit ECO on the updated kit

source flow/vlsu/setup.tcl
source flow/lib/eco.tcl
source eco/kit.tcl
set build $::env(ECO_BUILD)
set reports $build/reports

# Open the swapped top with the updated kit's Liberty and layer RC, and the ECO lane's timing views
# The kit procedures read everything from kit, which now names the updated copy.
set kit $::env(KIT_COPY)
set lane_views $::env(LANE_ECO_VIEWS)
set lane_libraries [dict create SS $lane_views/vlsu_lane_slow.lib TT $lane_views/vlsu_lane_typical.lib \
    FF $lane_views/vlsu_lane_fast.lib]
set ::clock_tree_built 1
open_stage $build swap $sdc $top_layer $lane_libraries {SS FF}
set_propagated_clock [all_clocks]

# Bar the banned cells from repair
set banned [read_banned $kit]
set found [get_lib_cells -quiet $banned]
if {[llength $found] > 0} {
    set_dont_use $found
}
puts "eco: [llength $found] banned cells in the Liberty read, set dont-use"

# Read the router's own repair settings and commands
source $::env(PNR_SETTINGS)
source $::env(PNR_ROUTED_REPAIR)

# Time the frozen wires with the raised capacitance
read_routed_parasitics $build $kit
report_stage_timing $reports kit_before
puts "eco: before repair, [join [split [exec grep -E {^(worst|tns)} $reports/kit_before_wns.txt] \n] {, }]"

# Remove the hold buffers on the worst path to each listed endpoint that its listed hold slack can spare
# The list gives sign-off's setup at SS and hold at FF for each endpoint. The buffers are taken out longest
# first while the listed hold slack, less the delays removed as the router reads them at FF, stays above the
# margin.
proc remove_listed_hold_buffers {list margin} {
    set removed 0
    set file [open $list]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line name setup hold
        set pin [get_pins -quiet $name]
        if {$pin eq "" || ![string is double -strict $hold]} {
            error "remove_listed_hold_buffers: cannot use the line '$line' of $list"
        }
        set chain {}
        foreach path_end [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
            foreach point [get_property $path_end points] {
                set output [get_property $point pin]
                if {[get_property $output direction] ne "output"} continue
                set cell [get_cells -quiet -of_objects $output]
                if {$cell eq "" || ![string match hold* [get_full_name $cell]]} continue
                set input [get_pins -of_objects $cell -filter "direction==input"]
                set delay [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
                lappend chain [list [get_full_name $cell] $delay]
            }
        }
        set room [expr {$hold - $margin}]
        foreach link [lsort -real -decreasing -index 1 $chain] {
            lassign $link buffer delay
            if {$delay > $room} continue
            set loads [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction==input"]
            remove_buffers $buffer
            foreach load $loads {
                set db_net [[sta::sta_to_db_pin $load] getNet]
                if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$db_net getWire]
                }
            }
            set room [expr {$room - $delay}]
            incr removed
            puts [format "eco: removed %s (%.1f ps at FF) on the way to %s, listed hold %.1f ps" $buffer $delay $name $hold]
        }
    }
    puts "eco: $removed hold buffers removed on the paths to listed endpoints"
}

# Take out first the hold buffers that chaining inputs short of setup can spare, keeping 5 ps of hold
# The updated lane's views ask up to 7 ps more setup at the chaining pins, and the first ECO of T21 (E1)
# missed setup at SS by 6.4 ps on chaining inputs into u_lane4 that had 20 to 23 ps of hold at FF. The router
# reads those ports' setup about 10 ps better than sign-off at SS, so sign-off's figures from E1 decide.
#
# Then split the nets within 10% of the slew limit, with the frozen cells held in place
# The router's own slew repair is left out, because it works on estimated wires and took 14,582 buffers
# here in a trial, where the extracted wires broke no slew or load limit. Only new cells move in legalization.
set slow_pins [find_slow_pins $reports/kit_slow_pins.txt 0.1]
remove_fillers
drop_route_markers
route_changes $reports kit_split {
    remove_listed_hold_buffers eco/hold_spare_endpoints.txt 5.0
    split_slow_nets $slow_pins BUFx6f_ASAP7_75t_R
    hold_unchanged $build/frozen_cells.tsv
}
release_unchanged

# Swap to SLVT the logic on the paths that the frozen top's sign-off run passed by less than 20 ps
# Sign-off reads long register paths up to 30 ps below the router on the same wires, and the routed repair
# stops at the lane pin paths, which the top cannot shorten. A first ECO trial without the swap met here and
# missed setup at SS by 5.2 ps in sign-off. The margin of 20 ps allows for the raised wire capacitance, and
# the swap keeps each cell's footprint.
swap_listed_paths eco/setup_endpoints.txt

# Repair setup and hold on extracted wires, without crosstalk, as the frozen top's repair stage does
repair_aim_plain
repair_routed_setup_hold $kit

# Fill the rows, widest decap cells first as in the frozen top
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Check the routing with the fill in place
detailed_route -check_only -output_drc $reports/kit_eco_drc.rpt
puts "eco: [count_markers $reports/kit_eco_drc.rpt] routing violations with the fill in place"

# Save before extraction, which drops the router's patches
save_stage $build final
write_verilog $build/final.v

# Extract with the updated rules and report
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage_timing $reports kit_eco
report_cell_usage > $reports/kit_eco_cells.txt
puts "eco: after repair, [join [split [exec grep -E {^(worst|tns)} $reports/kit_eco_wns.txt] \n] {, }]"
puts "eco: [regexp -all {VIOLATED} [exec cat $reports/kit_eco_electrical.txt]] slew, load and fanout violations"
if {[count_banned $banned "ECO top:"] > 0} {
    error "banned cells are left in the ECO top"
}
compare_cells $build/frozen_cells.tsv
