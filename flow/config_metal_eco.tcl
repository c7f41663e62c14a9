# METAL-ONLY ECO OF THE TOP
# The layers that the change may route on, pins on M1 aside
set metal_eco(layers) M2-M4

# Clock leaves that gain sinks, and the pins whose paths the stage reports
set metal_eco(leaves) {clknet_leaf_90_clk clknet_leaf_0_cfg_clk}
set metal_eco(through) {spare_g003_flop_0/QN spare_g003_scan_flop_0/QN spare_g003_mux2_0/Y spare_g005_scan_flop_0/QN spare_g002_scan_flop_0/QN spare_g002_mux2_0/Y}
