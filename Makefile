# Ormer-VMU build entry points

LEVELS := vmu_bank vmu_access ormer_vmu
LEVEL ?= vmu_bank
BUILD := build
THREADS ?= 2
SYNTH_THREADS ?= $(THREADS)
SIGNOFF_JOBS ?= $(THREADS)

# Installed open flow and kits, where the shell does not name them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include flow/settings/grade.mk
include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include scripts/checks.mk
-include scripts/signoff.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth synth-all bench xcheck model lec early ci ci-design ci-mutants ci-coverage ci-flow ci-lec ci-early ci-checks versions FORCE

all: synth-all

# Design descriptions
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
bench_field = $(shell python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"] or {}; value = bench.get(sys.argv[2]) or ""; print(" ".join(value) if isinstance(value, list) else value)' designs/$(1).json $(2))

# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so a step reruns on new content and never on a new date alone.
define update_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: synth-$(LEVEL)

synth-all: $(addprefix synth-,$(LEVELS))

synth-%: $(BUILD)/syn/%/synth.v
	@cat $(BUILD)/syn/$*/summary.rpt

$(BUILD)/syn/%/inputs.sha: $(GRADE_STAMP) FORCE
	$(call update_stamp,designs/$*.json constraints/$*.sdc $(GRADE_STAMP) tools/synth.tcl $(call design_files,$*))

$(GRADE_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(CLK_PERIOD_PS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/syn/%/synth.v: $(BUILD)/syn/%/inputs.sha
	@printf '%s\n' $(call design_files,$*) > $(@D)/files.f
	$(call synthesize,$*,$(@D)/files.f,$(@D),$(SYNTH_THREADS)) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

# Testbench in the simulator, one run for each plusargs entry of the top's design
BENCH_DIR := $(BUILD)/bench
SIM_MODELS := sim/fakeram7_64x21.v sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.v

bench:
	@test -n "$(call bench_field,ormer_vmu,top)" || { echo "designs/ormer_vmu.json names no bench"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(call design_files,ormer_vmu) $(SIM_MODELS) $(call bench_field,ormer_vmu,files) > $(BENCH_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"] or [""]))' designs/ormer_vmu.json > $(BENCH_DIR)/runs.txt
	@failed=0; run=0; \
	while IFS= read -r plusargs; do \
	  run=$$((run + 1)); \
	  log=$(BENCH_DIR)/run$$run.log; \
	  $(call simulate,$(BENCH_DIR)/files.f,$(call bench_field,ormer_vmu,top),1,$$plusargs +period_ns=$(CLK_PERIOD_NS)) > $$log 2> $$log.err; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$plusargs"; \
	  else \
	    echo "FAIL  $$plusargs (exit $$status, $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0

# Four-state reset check: no control output of the top is unknown after reset,
# in both orders of the resets, from an APB side that powers up with a request,
# and with rst_n pulsed while a read completes
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_FILES := tb/vmu_tb_pkg.sv tb/vmu_axi_memory.sv tb/ormer_vmu_xcheck_tb.sv
XCHECK_TESTS := apb_first clk_first power_up_flush read_across_reset

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(call design_files,ormer_vmu) $(SIM_MODELS) $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	@failed=0; \
	for test in $(XCHECK_TESTS); do \
	  log=$(XCHECK_DIR)/$$test.log; \
	  $(call simulate,$(XCHECK_DIR)/files.f,ormer_vmu_xcheck_tb,1,+test=$$test) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "four-state $$test: pass"; \
	  else \
	    grep -m 5 "BENCH FAIL" $$log; echo "four-state $$test: FAIL (exit $$status, $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Protocol models
model:
	$(MAKE) -C model model

# Equivalence of the bank netlist with its RTL. CI points LEC_NETLIST at the
# netlist that the flow leaves after global placement.
LEC_NETLIST ?= $(BUILD)/syn/vmu_bank/synth.v
LEC_DIR := $(BUILD)/lec/vmu_bank

lec: $(LEC_DIR)/pass

$(LEC_DIR)/inputs.sha: $(LEC_NETLIST) $(BUILD)/syn/vmu_bank/synth.v FORCE
	$(call update_stamp,$(LEC_NETLIST) tools/lec.sh $(call design_files,vmu_bank))

$(LEC_DIR)/pass: $(LEC_DIR)/inputs.sha
	@rm -f $@
	@printf '%s\n' $(call design_files,vmu_bank) > $(@D)/files.f
	$(call prove_equal,vmu_bank,$(LEC_NETLIST),$(@D)/files.f,$(@D)/work,$(THREADS),$(BUILD)/syn/vmu_bank/stages) > $(@D)/lec.log 2>&1 || { tail -n 5 $(@D)/lec.log; exit 1; }
	@tail -n 1 $(@D)/lec.log
	@cp $< $@

# Early sign-off: constraints on every level, against the placed design where
# the flow has one and the synthesized netlist elsewhere
EARLY_vmu_bank ?= $(BUILD)/syn/vmu_bank/synth.v
EARLY_vmu_access ?= $(BUILD)/syn/vmu_access/synth.v
EARLY_ormer_vmu ?= $(BUILD)/syn/ormer_vmu/synth.v

# Until a partition has all three timing views, the top's early run leaves
# them out, and paths through that partition are not judged.
views = $(wildcard $(foreach corner,SS TT FF,$(BUILD)/$(1)/$(1)_$(corner).lib))
without_views = $(if $(word 3,$(call views,$(1))),,-D $(2)_slow= -D $(2)_typical= -D $(2)_fast=)
EARLY_ARGS_ormer_vmu = $(call without_views,vmu_bank,bank) $(call without_views,vmu_access,access)

early: $(addprefix early-,$(LEVELS))

early-%: $(BUILD)/syn/%/synth.v
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(EARLY_ARGS_$*) --early $(EARLY_$*) --out $(BUILD)/signoff-early/$*

# Continuous integration, in order: design and bench checks, the bank flow
# through global placement, equivalence of its netlist, early sign-off, and
# the floorplan and scan checks
CI_STEPS := ci-design ci-mutants ci-coverage xcheck ci-flow ci-lec ci-early ci-checks own-scripts-fail

# Every step runs, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci step $$step: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "ci step $$step: FAIL"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-design:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff-ci/$$level || exit 1; \
	done

# Mutants are drawn over every module of the top's RTL, the partitions' too.
ci-mutants:
	signoff run signoff/ormer_vmu.toml -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff-ci/mutants

# Line and branch coverage of the RTL by every bench run
ci-coverage:
	signoff run signoff/ormer_vmu.toml -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff-ci/coverage

ci-flow:
	@test -n "$(FLOW_CI_TARGET)" || { echo "flow/flow.mk names no FLOW_CI_TARGET"; exit 1; }
	$(MAKE) $(FLOW_CI_TARGET)

ci-lec: ci-flow
	@test -n "$(FLOW_CI_NETLIST)" || { echo "flow/flow.mk names no FLOW_CI_NETLIST"; exit 1; }
	$(MAKE) lec LEC_NETLIST=$(FLOW_CI_NETLIST)

ci-early: ci-flow
	$(MAKE) early $(if $(FLOW_CI_DEF),EARLY_vmu_bank=$(FLOW_CI_DEF))

ci-checks:
	@test -n "$(CHECKS_CI_TARGET)" || { echo "scripts/checks.mk names no CHECKS_CI_TARGET"; exit 1; }
	$(MAKE) $(CHECKS_CI_TARGET)

versions:
	@$(tool_versions)

FORCE:
