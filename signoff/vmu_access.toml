include = ["signoff/vmu_access.limits.toml", "signoff/vmu_access.common.toml"]
design = "designs/vmu_access.json"

# Modes: one set of constraints for both grades, with the clk period of this
# grade in ps
[[mode]]
name = "func"
sdc = ["constraints/vmu_access.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/vmu_access.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

# Release 1.3: no more power and no larger cell area than 1.2 (run access-10),
# and at least 20 ps of setup margin
[[goal]]
figure = "power_mw"
max = 6.238

[[goal]]
figure = "cell_area_um2"
max = 6334.31

[[goal]]
figure = "setup_slack_ns"
min = 0.020
