# Speed grade of the build: the clk period in ps at which synthesis, the
# physical flow, the bench and the project's own timing checks work. The
# constraints read it from the environment as CLK_PERIOD_PS, and each sign-off
# configuration gives its own as a mode variable (1176 in signoff/NAME.toml,
# 1000 in signoff/NAME_1ghz.toml). The layouts of main are built at 1176.
CLK_PERIOD_PS ?= 1176
export CLK_PERIOD_PS
CLK_PERIOD_NS := $(shell python3 -c 'import sys; print(f"{float(sys.argv[1]) / 1000:.3f}")' $(CLK_PERIOD_PS))
ifeq ($(CLK_PERIOD_NS),)
$(error CLK_PERIOD_PS = $(CLK_PERIOD_PS) is no period in ps)
endif

# The period as a file of its own, rewritten only when it changes, so that
# every step that reads the constraints reruns on a new period and on nothing
# else
GRADE_STAMP = $(BUILD)/grade/clk_period_ps
