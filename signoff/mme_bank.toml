include = "signoff/mme_bank.limits.toml"
design = "designs/mme_bank.json"

[files]
synth = "build/mme_bank/synth/mme_bank.v"
def = "build/mme_bank/eco/mme_bank.def"
gds = "build/mme_bank/gds/mme_bank.gds"

# The 900 MHz speed grade: the limits give the longest period allowed
[[goal]]
figure = "period_ns"
max = 1.111

# Power at the workload: the top's 172.9 mW, less the top's own 17.6 mW, over eight partitions
[[goal]]
figure = "power_mw"
max = 19.4

[[mode]]
name = "func"
sdc = ["constraints/mme_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mme_bank.sdc"]

[[macro]]
name = "fakeram_256x64"

# Port budgets of the partition, derived from the top's spine and return loop
[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.667]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["take*"]
modes = ["func"]
input_ns = [0.0, 0.711]

[[timing.port]]
name = ["offer*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["credit_queue"]
modes = ["func"]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["offer0_status[1]", "offer1_status[1]", "offer2_status[1]", "offer3_status[1]"]
reason = "status codes 2 and 3 are reserved and never returned, so the upper status bit is always 0"
