spare,role
spare_g003_flop_0,synchronizer first stage (u_cfg_cdc.u_cfg_running_sync.meta)
spare_g003_inv_small_0,inverter between the synchronizer stages
spare_g003_scan_flop_0,synchronizer second stage (u_cfg_cdc.u_cfg_running_sync.data_out)
spare_g003_mux2_0,write blocked: core reset or write enable low while the configuration reset is seen
spare_g005_inv_small_0,write allowed
spare_g005_scan_flop_0,write enable (u_cfg_cdc.write_enable) in chain scan_out[0]
spare_g002_flop_0,synchronizer first stage (u_cfg_cdc.u_core_released_sync.meta)
spare_g002_inv_small_0,inverter between the synchronizer stages
spare_g002_scan_flop_0,synchronizer second stage (u_cfg_cdc.u_core_released_sync.data_out)
spare_g002_mux2_0,core not ready: core running not seen or the core reset seen
