# written by make flat-timing; top build/vlsu/final.v with build/vlsu/final.spef; lanes build/vlsu_lane/final.v with build/vlsu_lane/final.spef; SRAM Liberty is typical-only, derated by 10%
corner,mode,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,setup_register_wns_ps,hold_register_wns_ps,setup_port_wns_ps,hold_port_wns_ps,worst_setup_endpoint,worst_hold_endpoint,commit
SS,func,-9.2,-47.2,29.4,0.0,-9.2,37.3,17.0,29.4,g_cursor[3].u_cursor.count[5]$_SDFFE_PP0P_/D,u_lane2/u_store_chain.buffer_write_data[38]$_DFF_P_/D,0f6e4bf
SS,shift,345.2,0.0,29.4,0.0,616.2,37.3,345.2,29.4,chn_st_ready[30],u_lane2/u_store_chain.buffer_write_data[38]$_DFF_P_/D,0f6e4bf
FF,func,290.6,0.0,-3.7,-16.8,440.8,9.1,290.6,-3.7,mem_wr_req_addr[18],u_lane4/u_load_chain.ready_held[3]$_SDFF_PP0_/D,0f6e4bf
FF,shift,600.3,0.0,-3.7,-16.8,877.5,9.1,600.3,-3.7,chn_st_ready[30],u_lane4/u_load_chain.ready_held[3]$_SDFF_PP0_/D,0f6e4bf
