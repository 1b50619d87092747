# Top level, settings of both modes

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port groups
set memory_inputs [get_ports {mem_rd_req_ready mem_rd_rsp_valid mem_rd_rsp_data* mem_rd_rsp_tag* mem_wr_req_ready mem_wr_rsp_valid mem_wr_rsp_tag*}]
set memory_outputs [get_ports {mem_rd_req_valid mem_rd_req_addr* mem_rd_req_tag* mem_rd_rsp_ready mem_wr_req_valid mem_wr_req_addr* mem_wr_req_data* mem_wr_req_mask* mem_wr_req_tag* mem_wr_rsp_ready}]
set chaining_inputs [get_ports {chn_ld_ready* chn_st_valid* chn_st_data* chn_st_stream* chn_st_last*}]
set chaining_outputs [get_ports {chn_ld_valid* chn_ld_data* chn_ld_stream* chn_ld_last* chn_st_ready*}]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan ports by clock: the lanes' 48 chains and the top's core chains on clk, its last two chains on hclk
set scan_chains [llength [get_ports {scan_in[*]}]]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $scan_chains - 2} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ahb_scan_inputs {}
set ahb_scan_outputs {}
for {set chain [expr {$scan_chains - 2}]} {$chain < $scan_chains} {incr chain} {
    lappend ahb_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend ahb_scan_outputs [get_ports "scan_out\[$chain\]"]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Clock crossings
# clk and hclk are asynchronous. Every path between them ends on a two-flop synchronizer, or carries the
# command crossing's payload, which is held until its request has crossed. The bound of one clk period
# lets the payload settle before the synchronized request can sample it.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core reset
# rst_n is asserted asynchronously. It clears the valid and ready outputs of the memory and chaining ports, up
# to the farthest lane about 800 um from the west edge. The bound runs from the pin to the register that
# receives the port, so each mode sets it to hold the port's budget. hresetn is released on an hclk edge and
# is timed as an AHB-Lite input.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# A lane's rst_n pin has no clocked path into it, so it is named as an end of the same bound. The lane's view
# carries the bound on into the lane's registers.
set_max_delay -ignore_clock_latency 1500 -to [get_pins u_lane*/rst_n]

source /opt/signoff/sdc.tcl
