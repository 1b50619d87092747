# written by make flat-timing; top build/vlsu/final.v with build/vlsu/final.spef; lanes build/vlsu_lane/final.v with build/vlsu_lane/final.spef; SRAM Liberty is typical-only, derated by 10%
corner,mode,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,setup_register_wns_ps,hold_register_wns_ps,setup_port_wns_ps,hold_port_wns_ps,worst_setup_endpoint,worst_hold_endpoint,commit
SS,func,-9.4,-50.7,29.3,0.0,-9.4,37.3,16.9,29.3,g_cursor[3].u_cursor.count[5]$_SDFFE_PP0P_/D,u_lane2/u_store_chain.buffer_write_data[38]$_DFF_P_/D,69a2249
SS,shift,345.2,0.0,29.3,0.0,610.9,37.3,345.2,29.3,chn_st_ready[30],u_lane2/u_store_chain.buffer_write_data[38]$_DFF_P_/D,69a2249
FF,func,291.4,0.0,-2.8,-10.6,440.7,9.1,291.4,-2.8,mem_wr_req_addr[18],u_lane4/u_load_chain.ready_held[3]$_SDFF_PP0_/D,69a2249
FF,shift,600.2,0.0,-2.8,-10.6,875.2,9.1,600.2,-2.8,chn_st_ready[30],u_lane4/u_load_chain.ready_held[3]$_SDFF_PP0_/D,69a2249
