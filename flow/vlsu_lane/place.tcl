# Lane placement

source flow/vlsu_lane/setup.tcl
open_stage $build pdn $sdc $top_layer
set reports $build/reports
file mkdir $reports

# Spread the cells once, so that the chains can follow their places
set density 0.62
global_placement -density $density

# Stitch six chains on clk by location
set inputs {}
set outputs {}
for {set chain 0} {$chain < 6} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
}
scan_stitch clk $inputs $outputs 600

# Place again with the chains and timing
global_placement -density $density -timing_driven -incremental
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
report_checks -path_delay max -from [get_ports ln_*] > $reports/place_line.txt
report_checks -path_delay max -from [get_ports wk_ld_rel*] > $reports/place_wakeup.txt
report_checks -path_delay max -to [get_ports wk_*] >> $reports/place_wakeup.txt
report_checks -path_delay max -from [get_ports {dr_valid dr_slot* dr_first* dr_count* dr_offset* dr_stride* dr_width* dr_last}] > $reports/place_drain.txt
report_checks -path_delay max -to [get_ports {dr_data* dr_mask*}] >> $reports/place_drain.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_cell_usage > $reports/place_cells.txt

# Stop on unconstrained endpoints
check_constraints $reports/place_unconstrained.txt

save_stage $build place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place.v
