include = ["signoff/ormer_vmu.limits.toml", "signoff/ormer_vmu.common.toml"]
design = "designs/ormer_vmu.json"

# Modes: one set of constraints for both grades, with the clk period of this
# grade in ps
[[mode]]
name = "func"
sdc = ["constraints/ormer_vmu.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/ormer_vmu.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

# Timing views of the hardened partitions. An early run before the partitions
# are laid out sets these empty with -D, and their paths are then not judged.
[vars]
bank_slow = "build/vmu_bank/vmu_bank_SS.lib"
bank_typical = "build/vmu_bank/vmu_bank_TT.lib"
bank_fast = "build/vmu_bank/vmu_bank_FF.lib"
access_slow = "build/vmu_access/vmu_access_SS.lib"
access_typical = "build/vmu_access/vmu_access_TT.lib"
access_fast = "build/vmu_access/vmu_access_FF.lib"

# Hardened partitions
[[macro]]
name = "vmu_bank"
lef = "build/vmu_bank/vmu_bank.lef"
gds = "build/vmu_bank/final.gds"
lib = { slow = "$bank_slow", typical = "$bank_typical", fast = "$bank_fast" }

[[macro]]
name = "vmu_access"
lef = "build/vmu_access/vmu_access.lef"
gds = "build/vmu_access/final.gds"
lib = { slow = "$access_slow", typical = "$access_typical", fast = "$access_fast" }

# Release 1.3: unit power at least 10% under the 132.5 mW of 1.2 (run top-9),
# no larger logic area and at least 20 ps of setup margin
[[goal]]
figure = "power_mw"
max = 119.0

[[goal]]
figure = "cell_area_um2"
max = 5295.56

[[goal]]
figure = "setup_slack_ns"
min = 0.020
