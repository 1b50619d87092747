# Lane kit ECO on the updated kit

source flow/vlsu_lane/setup.tcl
source flow/lib/eco.tcl
source eco/kit.tcl
set build $::env(ECO_BUILD)
set reports $build/reports

# Open the swapped lane with the updated kit's Liberty and layer RC
# The kit procedures read everything from kit, which now names the updated copy.
set kit $::env(KIT_COPY)
set ::clock_tree_built 1
open_stage $build swap $sdc $top_layer {} {SS FF}
set_propagated_clock [all_clocks]

# Bar the banned cells from repair
# The update took them out of the Liberty, so normally none is found here.
set banned [read_banned $kit]
set found [get_lib_cells -quiet $banned]
if {[llength $found] > 0} {
    set_dont_use $found
}
puts "eco: [llength $found] banned cells in the Liberty read, set dont-use"

# Time the frozen wires with the raised capacitance
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/swap.spef
read_spef $build/swap.spef
read_constraints_again $sdc
report_stage_timing $reports kit_before
puts "eco: before repair, [string trim [exec cat $reports/kit_before_wns.txt]]"

# Repair on the extracted wires within the outline, with the frozen cells held in place
# Only new and resized cells move in legalization, so the rest of the routing stays as it is. Hold is aimed
# at 10 ps, not the route stage's 20, because a 20 ps aim on these wires put in 401 hold buffers in a trial.
remove_fillers
route_changes $reports kit_eco {
    repair_design
    repair_timing -setup -setup_margin 10
    pad_input_endpoints [get_ports {chn_ld_ready* chn_st_valid chn_st_data* chn_st_stream* chn_st_last}] 10 20 BUFx2_ASAP7_75t_R
    repair_timing -hold -hold_margin 10
    hold_unchanged $build/frozen_cells.tsv
}
release_unchanged

# Fill the rows and check the routing with the fill in place
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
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
puts "eco: after repair, [string trim [exec cat $reports/kit_eco_wns.txt]]"
if {[count_banned $banned "ECO lane:"] > 0} {
    error "banned cells are left in the ECO lane"
}
compare_cells $build/frozen_cells.tsv
