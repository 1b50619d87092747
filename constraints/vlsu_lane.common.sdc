# Lane partition, settings of both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]

# Port groups
set strip_inputs [get_ports {lane_rst_n lane_id* ln_* st_alloc* dr_valid dr_slot* dr_first* dr_count* dr_offset* dr_stride* dr_width* dr_last}]
set release_inputs [get_ports wk_ld_rel*]
set strip_outputs [get_ports {wk_ld_done* wk_ld_free* wk_st_done* st_last_err* dr_data* dr_mask*}]
set chaining_inputs [get_ports {chn_ld_ready* chn_st_valid chn_st_data* chn_st_stream* chn_st_last}]
set chaining_outputs [get_ports {chn_ld_valid chn_ld_data* chn_ld_stream* chn_ld_last chn_st_ready*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# Drivers and loads
# The partition's timing views are written without input drivers, because the top times its own.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Core reset
# rst_n is asserted asynchronously. It clears chn_ld_valid and chn_st_ready and the transfers counted behind
# them. The bound runs from the pin to the register that receives a port, so each mode sets it to its port
# budget and 250 ps in the lane, and it bounds the lane's own registers alike.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

source /opt/signoff/sdc.tcl
