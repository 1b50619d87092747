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
read_constraints_again $sdc
report_stage_timing $reports kit_before
puts "eco: before repair, [join [split [exec grep -E {^(worst|tns)} $reports/kit_before_wns.txt] \n] {, }]"

# Take out first the hold buffers that paths under 25 ps of setup can spare, keeping 8 ps of hold
# The updated lane's views ask more setup at the chaining pins, and the raised wire capacitance slows the
# top's own paths, while hold at FF gains from both. The margin is the frozen top's repair stage's.
#
# Then split the nets within 10% of the slew limit, with the frozen cells held in place
# The router's own slew repair is left out, because it works on estimated wires and took 14,582 buffers
# here in a trial, where the extracted wires broke no slew or load limit. Only new cells move in legalization.
set slow_pins [find_slow_pins $reports/kit_slow_pins.txt 0.1]
remove_fillers
drop_route_markers
route_changes $reports kit_split {
    remove_spare_hold_buffers 8.0 25.0
    split_slow_nets $slow_pins BUFx6f_ASAP7_75t_R
    hold_unchanged $build/frozen_cells.tsv
}
release_unchanged

# Speed up the paths under 25 ps of setup that have 12 ps of hold to give
read_routed_parasitics $build $kit
read_constraints_again $sdc
swap_slow_paths 25.0 12.0

# Repair setup and hold on extracted wires, as the frozen top's repair stage does, with the unchanged cells held
# The repair's legalization otherwise moved two frozen neighbours of an input buffer that it upsized.
hold_unchanged $build/frozen_cells.tsv
repair_routed_setup_hold $kit 20 8
release_unchanged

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
read_constraints_again $sdc
report_stage_timing $reports kit_eco
report_cell_usage > $reports/kit_eco_cells.txt
puts "eco: after repair, [join [split [exec grep -E {^(worst|tns)} $reports/kit_eco_wns.txt] \n] {, }]"
puts "eco: [regexp -all {VIOLATED} [exec cat $reports/kit_eco_electrical.txt]] slew, load and fanout violations"
if {[count_banned $banned "ECO top:"] > 0} {
    error "banned cells are left in the ECO top"
}
compare_cells $build/frozen_cells.tsv
