include = ["signoff/mme.limits.toml", "signoff/mme_bumps.toml"]
design = "designs/mme_eco.json"

[files]
synth = "build/mme/eco_synth/mme.v"
def = "build/mme/metal_eco/mme.def"
gds = "build/mme/gds/mme.gds"

# Release 1.3 is a metal-only change of the routed release 1.2 top, which the base stages rebuild byte for
# byte. Spare cells take the change; no cell is added, removed, resized or moved, and the wire stays on M1
# to M4 and the vias between them. Five spare flip-flops become sinks: three of clknet_leaf_90_clk, two of
# clknet_leaf_0_cfg_clk.
[frozen]
start = "build/mme/eco/mme.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_g003_flop_0", "spare_g003_scan_flop_0", "spare_g005_scan_flop_0", "spare_g002_flop_0", "spare_g002_scan_flop_0"]
reason = "the configuration crossing no longer needs the core reset held after the configuration reset at power-up; the change is made in metal on the spare cells, five spare flip-flops being new sinks of two clock leaves"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/mme_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mme_eco.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mme_bank"
lef = "build/mme_bank/views/mme_bank.lef"
gds = "build/mme_bank/gds/mme_bank.gds"
lib = { slow = "build/mme_bank/views/mme_bank_slow.lib", typical = "build/mme_bank/views/mme_bank_typical.lib", fast = "build/mme_bank/views/mme_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "cfg_scan_in", "cfg_scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through mme_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets as timed inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request*"]
reason = "four-phase request from cfg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack*", "u_cfg_cdc.core_running*"]
reason = "acknowledge and core reset state from clk into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset_sync.stage2*"]
reason = "the configuration reset synchronizer's state into clk, which enables the crossing's writes; it asserts without cfg_clk, so its copy in clk is known while cfg_clk is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2*"]
reason = "the core reset synchronizer's state into cfg_clk, which keeps the node from taking a header while the core is in reset; it asserts without clk, so its copy in cfg_clk is known while clk is stopped"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_desc*", "u_cfg_cdc.held_index*"]
reason = "held descriptor, written into the table only while the synchronized request is high"

[[crossing]]
scheme = "static"
from = ["u_bank*.offer*_status[1]"]
reason = "the partition ties the upper status bit of every offer to 0, since status codes 2 and 3 are reserved, so its view gives that pin no clock"
