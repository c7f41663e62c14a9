instance,pin,net
spare_g003_flop_0,CLK,clknet_leaf_90_clk
spare_g003_flop_0,D,_29837_
spare_g003_flop_0,QN,eco_cfg_running_meta_n
spare_g003_inv_small_0,A,eco_cfg_running_meta_n
spare_g003_inv_small_0,Y,eco_cfg_running_meta
spare_g003_scan_flop_0,CLK,clknet_leaf_90_clk
spare_g003_scan_flop_0,D,eco_cfg_running_meta
spare_g003_scan_flop_0,QN,eco_cfg_reset_seen
spare_g003_mux2_0,A1,eco_write_enable_n
spare_g003_mux2_0,A2,eco_cfg_reset_seen
spare_g003_mux2_0,B1,_06585_
spare_g003_mux2_0,B2,_06585_
spare_g003_mux2_0,Y,eco_write_blocked
_32353_,A,eco_write_blocked
spare_g005_inv_small_0,A,eco_write_blocked
spare_g005_inv_small_0,Y,eco_write_allowed
spare_g005_scan_flop_0,CLK,clknet_leaf_90_clk
spare_g005_scan_flop_0,D,eco_write_allowed
spare_g005_scan_flop_0,QN,eco_write_enable_n
spare_g005_scan_flop_0,SE,net1248
spare_g005_scan_flop_0,SI,_02032_
u_desc_table.g_entry[3].fields_q[35]$_DFF_P_,SI,eco_write_enable_n
spare_g002_flop_0,CLK,clknet_leaf_0_cfg_clk
spare_g002_flop_0,D,_29830_
spare_g002_flop_0,QN,eco_core_released_meta_n
spare_g002_inv_small_0,A,eco_core_released_meta_n
spare_g002_inv_small_0,Y,eco_core_released_meta
spare_g002_scan_flop_0,CLK,clknet_leaf_0_cfg_clk
spare_g002_scan_flop_0,D,eco_core_released_meta
spare_g002_scan_flop_0,QN,eco_core_reset_seen
spare_g002_mux2_0,A1,_06628_
spare_g002_mux2_0,A2,_06628_
spare_g002_mux2_0,B1,eco_core_reset_seen
spare_g002_mux2_0,B2,eco_core_reset_seen
spare_g002_mux2_0,Y,eco_core_not_ready
_40400_,B,eco_core_not_ready
