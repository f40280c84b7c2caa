# vmu_access: the implementation's part of sign-off that both speed grades
# share (signoff/vmu_access.toml at 850 MHz, signoff/vmu_access_1ghz.toml at
# 1 GHz), which include it after their limits

[files]
synth = "build/syn/vmu_access/synth.v"
def = "build/vmu_access/final.def"
gds = "build/vmu_access/final.gds"

# Port budgets, as shares of the period outside the partition
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "lane*"
modes = ["func"]
input_pct = [0, 48]
output_pct = [0, 50]

[[timing.port]]
name = "vcmd_*"
modes = ["func"]
input_pct = [0, 48]
output_pct = [0, 50]

[[timing.port]]
name = "src*_ready"
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = "src*_valid"
modes = ["func"]
output_pct = [0, 80]

[[timing.port]]
name = "src*_bank"
modes = ["func"]
output_pct = [0, 80]

[[timing.port]]
name = "src*"
modes = ["func"]
output_pct = [0, 75]

[[timing.port]]
name = "ret*"
modes = ["func"]
input_pct = [0, 20]

[[timing.port]]
name = "vret*"
modes = ["func"]
input_pct = [0, 20]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Memories of the banks, which the top-level bench simulates around this partition
[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[allow]]
what = "unread_input"
names = ["lane0_req_addr[0]", "lane0_req_addr[1]", "lane0_req_addr[2]", "lane1_req_addr[0]", "lane1_req_addr[1]", "lane1_req_addr[2]", "lane2_req_addr[0]", "lane2_req_addr[1]", "lane2_req_addr[2]", "lane3_req_addr[0]", "lane3_req_addr[1]", "lane3_req_addr[2]", "vcmd_addr[0]", "vcmd_addr[1]"]
reason = "lane requests address an aligned doubleword, selected by the byte enables, and a vector command a word, as the interface specification's lane and vector command ports state"

[[allow]]
what = "constant_output"
names = ["src0_flush", "src1_flush", "src2_flush", "src3_flush"]
reason = "only the vector source carries the flush marker to the banks; the lane sources keep the common request format, whose flush bit they hold low"
