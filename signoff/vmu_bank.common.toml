# vmu_bank: the implementation's part of sign-off that both speed grades
# share (signoff/vmu_bank.toml at 850 MHz, signoff/vmu_bank_1ghz.toml at 1 GHz),
# which include it after their limits

[files]
synth = "build/syn/vmu_bank/synth.v"
def = "build/vmu_bank/final.def"
gds = "build/vmu_bank/final.gds"

# Port budgets, as shares of the period outside the bank
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rsp_ready"
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = "rsp_valid"
modes = ["func"]
output_pct = [0, 80]

[[timing.port]]
name = "rsp_source"
modes = ["func"]
output_pct = [0, 80]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 50]

[[timing.port]]
name = "r_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "b_ready"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "b_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "ar_valid"
modes = ["func"]
output_pct = [0, 80]

[[timing.port]]
name = "aw_valid"
modes = ["func"]
output_pct = [0, 80]

[[timing.port]]
name = "ar_ready"
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = "aw_ready"
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = "ar_*"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "aw_*"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "w_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 60]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_pct = [0, 60]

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
names = ["r_resp", "b_resp", "r_last"]
reason = "the top records AXI error responses, and the bank counts the two beats of each refill itself, as the partition interface of the plan states"
