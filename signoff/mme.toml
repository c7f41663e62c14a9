include = ["signoff/mme.limits.toml", "signoff/mme_bumps.toml"]
design = "designs/mme.json"

[files]
synth = "build/mme/synth/mme.v"
def = "build/mme/eco/mme.def"
gds = "build/mme/gds/mme.gds"

# The 900 MHz speed grade: the limits give the longest period allowed
[[goal]]
figure = "period_ns"
max = 1.111

# Power at the workload: 75% of release 2.0's 230.6 mW
[[goal]]
figure = "power_mw"
max = 172.9

[[mode]]
name = "func"
sdc = ["constraints/mme.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mme.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mme_bank"
lef = "build/mme_bank/views/mme_bank.lef"
gds = "build/mme_bank/gds/mme_bank.gds"
lib = { slow = "build/mme_bank/views/mme_bank_slow.lib", typical = "build/mme_bank/views/mme_bank_typical.lib", fast = "build/mme_bank/views/mme_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_bank*/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*", "cfg_scan_in", "cfg_scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement; each core chain k starts at the head flip-flop nearest its scan_in[k] pin, so the first scan input of partition k, which the RTL ties to the port, is rewired to that flip-flop's output: a scan input that the partition reads only with scan_en at 1 (the partition's own equiv holds scan_en at 0 with its scan inputs as inserted ports)"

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

# The entries without modes hold in shift too, where scan_en is free: the crossing search holds the inserted
# scan enable at 0, so the scan selects in front of the first stages gate nothing there, and the chains,
# which are cut by clock domain, are left to the scan shift simulation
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
