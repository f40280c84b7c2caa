include = ["signoff/vmu_bank.limits.toml", "signoff/vmu_bank.common.toml"]
design = "designs/vmu_bank.json"

# Modes: one set of constraints for both grades, with the clk period of this
# grade in ps
[[mode]]
name = "func"
sdc = ["constraints/vmu_bank.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/vmu_bank.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

# Release 1.3: no more power and no larger cell area than 1.2 (run bank-9),
# and at least 20 ps of setup margin
[[goal]]
figure = "power_mw"
max = 29.97

[[goal]]
figure = "cell_area_um2"
max = 4642.71

[[goal]]
figure = "setup_slack_ns"
min = 0.020
