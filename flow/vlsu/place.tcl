# Top placement

source flow/vlsu/setup.tcl
open_stage $build pdn $sdc $top_layer $lane_libraries
set reports $build/reports
file mkdir $reports

# Spread the cells once, so that the chains can follow their places
# The top's cells fill a ninth of its core. At a density of 0.33 they spread over 700 um of the strip, and
# the load wakeup, which drives and hears all eight lanes, landed over u_lane6, 610 um from u_lane0. At 0.5
# the units gather round the middle and the wakeup sits within 60 um of it.
set density 0.5
global_placement -density $density

# Stitch the core chains on clk and the last two chains on hclk by location, after the lanes' 48
proc scan_ports {first count} {
    set ports {}
    for {set index $first} {$index < $first + $count} {incr index} {
        lappend ports "scan_in\[$index\]" "scan_out\[$index\]"
    }
    return $ports
}
set scan_chains [llength [get_ports {scan_in[*]}]]
set core_ports [scan_ports 48 [expr {$scan_chains - 50}]]
set ahb_ports [scan_ports [expr {$scan_chains - 2}] 2]
scan_stitch clk [dict keys $core_ports] [dict values $core_ports] 600
scan_stitch hclk [dict keys $ahb_ports] [dict values $ahb_ports] 600

# Bring each lane's six chains out beside its scan inputs
for {set index 0} {$index < 8} {incr index} {
    scan_join_partition u_lane$index 6 [expr {6 * $index}]
}

# Place again with the chains and timing
global_placement -density $density -timing_driven -routability_driven -incremental
estimate_parasitics -placement

# Buffer every port, then repair slew, load and fanout, scan_en's tree among them, then setup
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Stop on a cell or macro that the power grid does not reach
check_power_grid -net VDD -error_file $reports/place_grid_vdd.txt
check_power_grid -net VSS -error_file $reports/place_grid_vss.txt

# Report timing at SS
report_worst_slack -max > $reports/place_wns.txt
report_tns >> $reports/place_wns.txt
report_worst_slack -min >> $reports/place_wns.txt
report_tns -min >> $reports/place_wns.txt
report_design_area >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 5 > $reports/place_paths.txt
report_checks -path_delay max -to [get_pins u_lane*/ln_*] > $reports/place_line.txt
report_checks -path_delay max -to [get_pins u_lane*/wk_ld_rel*] > $reports/place_wakeup.txt
report_checks -path_delay max -through [get_pins {u_lane*/wk_ld_done* u_lane*/wk_ld_free* u_lane*/wk_st_done*}] >> $reports/place_wakeup.txt
report_checks -path_delay max -to [get_pins {u_lane*/dr_valid u_lane*/dr_slot* u_lane*/dr_first* u_lane*/dr_count* u_lane*/dr_offset* u_lane*/dr_stride* u_lane*/dr_width* u_lane*/dr_last}] > $reports/place_drain.txt
report_checks -path_delay max -through [get_pins {u_lane*/dr_data* u_lane*/dr_mask*}] >> $reports/place_drain.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_cell_usage > $reports/place_cells.txt

# Stop on unconstrained endpoints
check_constraints $reports/place_unconstrained.txt {u_lane*/rst_n}

save_stage $build place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place.v
