# Sign-off of every level, the project's own sign-off scripts and the hand-off views

SIGNOFF_LEVELS := vmu_bank vmu_access ormer_vmu
SIGNOFF_PARTITIONS := vmu_bank vmu_access
SIGNOFF_TOP := ormer_vmu
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_ARGS ?=
OWN_DIR := $(BUILD)/scripts
OWN_CORNERS := SS FF
OWN_MODES := func shift
OWN_PLATFORM ?= $(FLOW_PLATFORM)
OWN_THREADS ?= $(THREADS)
TIMING_TOOL ?= $(PNR) -no_init -exit
# The hand-off constraints are resolved by the timer that sign-off runs, on
# its own database of the layout, so that the register picked at the mean
# clock arrival is the one sign-off picks (tools/README.rst).
HANDOFF_TOOL ?= $(OPENROAD) -no_init -exit
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: signoff handoff flat-timing port-budget scan-shift port-skew own-scripts-fail
.PHONY: $(addprefix signoff-run-,$(SIGNOFF_LEVELS)) $(addprefix scan-shift-,$(SIGNOFF_LEVELS))
.PHONY: $(addprefix port-skew-,$(SIGNOFF_PARTITIONS))
.PHONY: $(foreach eco,$(ECOS),$(addprefix eco-own-$(eco)-,$(ECO_OWN_STEPS)) eco-checks-$(eco) eco-base-record-$(eco) eco-base-check-$(eco) eco-handoff-$(eco))

# Layouts that the scripts read
# OWN_SOURCE=signoff takes each level's netlist, layout and parasitics from
# its last sign-off run (SIGNOFF_RUN_<level> names another run folder), and
# OWN_SOURCE=flow takes them from the flow's own results.
OWN_SOURCE ?= signoff
own_run = $(or $(SIGNOFF_RUN_$(1)),$(SIGNOFF_OUT)/$(1))
own_netlist = $(if $(filter signoff,$(OWN_SOURCE)),$(call own_run,$(1))/layout/final.v,$(BUILD)/$(1)/final.v)
own_spef = $(if $(filter signoff,$(OWN_SOURCE)),$(call own_run,$(1))/parasitics/$(2).spef,$(BUILD)/$(1)/final.spef)
own_layout = $(if $(filter signoff,$(OWN_SOURCE)),$(call own_run,$(1))/layout/final.def,$(BUILD)/$(1)/final.odb)

# Whole sign-off
# Every step runs, even after a failure, and the last line counts them. A
# level passes only with the verdict SIGNOFF PASS.
# A metal-only ECO then follows on the base: its base check, the change, its
# own sign-off and the scripts on its layout.
SIGNOFF_ECO_STEPS = $(foreach eco,$(ECOS),eco-$(eco) eco-base-check-$(eco) signoff-run-$(ECO_LEVEL)_$(eco) \
  $(addprefix eco-own-$(eco)-,$(ECO_OWN_STEPS)) eco-checks-$(eco) eco-handoff-$(eco))
SIGNOFF_STEPS = flow-all $(addprefix signoff-run-,$(SIGNOFF_LEVELS)) flat-timing port-budget scan-shift port-skew checks spares-routed \
  $(SIGNOFF_ECO_STEPS)

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step OWN_SOURCE=signoff; then \
	    passed=$$((passed + 1)); echo "signoff step $$step: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff step $$step: FAIL"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Metal-only ECOs of the top: each has a sign-off configuration of its own,
# and the project's scripts read its layout in place of the base's.
SIGNOFF_ECOS := $(addprefix $(ECO_LEVEL)_,$(ECOS))
ECO_OWN_STEPS := flat-timing port-budget scan-shift

# Speed grades beside the build's own (signoff/LEVEL_GRADE.toml)
SIGNOFF_GRADES := 1ghz
GRADE_PERIOD_PS_1ghz := 1000
SIGNOFF_GRADE_RUNS := $(foreach grade,$(SIGNOFF_GRADES),$(addsuffix _$(grade),$(SIGNOFF_LEVELS)))

$(addprefix signoff-run-,$(SIGNOFF_LEVELS) $(SIGNOFF_ECOS) $(SIGNOFF_GRADE_RUNS)): signoff-run-%:
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)/$*.log | tail -n 1 | cut -d ' ' -f 1-2); \
	echo "$*: $${verdict:-no verdict} (exit $$status, $(SIGNOFF_OUT)/$*.log)"; \
	test $$status -eq 0 && test "$$verdict" = "SIGNOFF PASS"

# Each level's signoff/LEVEL_GRADE.toml
# times the same layouts at the grade's period, with a design description
# that runs the clock and every bench run at that period, generated from the
# committed one. signoff-slack-LEVEL_GRADE times setup and hold alone, in a
# folder of its own; it records the slack whether or not it meets, and fails
# only where sign-off gives no verdict or cannot read its configuration.
.PHONY: $(addprefix signoff-run-,$(SIGNOFF_GRADE_RUNS)) $(addprefix signoff-slack-,$(SIGNOFF_GRADE_RUNS))

define grade_design
$(BUILD)/designs/%_$(1).json: designs/%.json scripts/grade_design.py
	@mkdir -p $$(@D)
	@python3 scripts/grade_design.py $$< $(GRADE_PERIOD_PS_$(1)) $$@
endef
$(foreach grade,$(SIGNOFF_GRADES),$(eval $(call grade_design,$(grade))))

$(foreach run,$(SIGNOFF_GRADE_RUNS),$(eval signoff-run-$(run): $(BUILD)/designs/$(run).json))

$(addprefix signoff-slack-,$(SIGNOFF_GRADE_RUNS)): signoff-slack-%: $(BUILD)/designs/%.json
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run signoff/$*.toml --only slack -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/slack-$* > $(SIGNOFF_OUT)/slack-$*.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)/slack-$*.log | tail -n 1 | cut -d ' ' -f 1-2); \
	echo "$* slack: $${verdict:-no verdict} (exit $$status, $(SIGNOFF_OUT)/slack-$*.log)"; \
	test -n "$$verdict" && test "$$verdict" != "SIGNOFF ERROR" && test $$status -le 1

# Timing record of a speed grade on the build's own layouts, which it does not
# change: each level's slack run, the flat unit at the grade's period, the
# worst setup paths of every level and of the flat unit sorted into classes,
# the port budgets derived again from the times outside that port-budget
# measured at the build's own period, and synthesis at the grade's period
# into a build folder of its own, without layout. Missed timing is what it
# records, so only a missing report or a failed script stops it.
grade_out = $(BUILD)/grade-$(1)
grade_paths_env = PLATFORM_DIR=$(OWN_PLATFORM) CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$(1)) PATHS_SCOPE=level PATHS_TOP=$(2) \
  PATHS_OUT=$(call grade_out,$(1))/paths/$(2) PATHS_NETLIST=$(SIGNOFF_OUT)/slack-$(2)_$(1)/layout/final.v \
  PATHS_SPEF=$(SIGNOFF_OUT)/slack-$(2)_$(1)/parasitics/SS.spef PATHS_SDC=constraints/$(2).sdc \
  $(if $(filter $(SIGNOFF_TOP),$(2)),PATHS_VIEWS="$(foreach level,$(SIGNOFF_PARTITIONS),$(BUILD)/$(level)/$(level)_SS.lib)")
.PHONY: $(addprefix grade-record-,$(SIGNOFF_GRADES))

$(addprefix grade-record-,$(SIGNOFF_GRADES)): grade-record-%:
	@rm -rf $(call grade_out,$*)/paths $(call grade_out,$*)/scripts; mkdir -p $(call grade_out,$*)/paths
	@for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory signoff-slack-$${level}_$* || exit 1; done
	@$(MAKE) --no-print-directory flat-timing OWN_SOURCE=signoff OWN_DIR=$(call grade_out,$*)/scripts \
	  CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$*) > $(call grade_out,$*)/flat.txt 2>&1; \
	cat $(call grade_out,$*)/flat.txt; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  test -s $(call grade_out,$*)/scripts/flat/$$mode/$$corner/summary.txt \
	    || { echo "grade $*: flat timing gave no summary for $$mode $$corner"; exit 1; }; done; done
	@$(foreach level,$(SIGNOFF_LEVELS),env $(call grade_paths_env,$*,$(level)) $(TIMING_TOOL) scripts/grade_paths.tcl < /dev/null \
	  > $(call grade_out,$*)/paths/$(level).log 2>&1 || { tail -n 5 $(call grade_out,$*)/paths/$(level).log; exit 1; };) \
	env $(call flat_env,SS) CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$*) PATHS_SCOPE=flat PATHS_COUNT=20000 PATHS_OUT=$(call grade_out,$*)/paths/flat \
	  $(TIMING_TOOL) scripts/grade_paths.tcl < /dev/null > $(call grade_out,$*)/paths/flat.log 2>&1 \
	  || { tail -n 5 $(call grade_out,$*)/paths/flat.log; exit 1; }
	@python3 scripts/grade_paths.py $(foreach level,$(SIGNOFF_LEVELS),$(level) $(call grade_out,$*)/paths/$(level)) \
	  flat $(call grade_out,$*)/paths/flat > $(call grade_out,$*)/paths.rst
	@test -s $(BUDGET_DIR)/func/SS/groups.tsv || $(MAKE) --no-print-directory port-budget OWN_SOURCE=signoff
	@python3 scripts/grade_budgets.py $(BUDGET_DIR)/func/SS/groups.tsv $(GRADE_PERIOD_PS_$*) > $(call grade_out,$*)/budgets.rst
	@$(MAKE) --no-print-directory synth-all BUILD=$(call grade_out,$*)/build CLK_PERIOD_PS=$(GRADE_PERIOD_PS_$*) \
	  > $(call grade_out,$*)/synth.txt 2>&1 || { tail -n 20 $(call grade_out,$*)/synth.txt; exit 1; }
	@echo "grade $*: $(call grade_out,$*)/paths.rst, budgets.rst and build/syn"

$(foreach eco,$(ECOS),$(addprefix eco-own-$(eco)-,$(ECO_OWN_STEPS))): eco-own-%:
	@eco=$$(echo $* | cut -d - -f 1); step=$$(echo $* | cut -d - -f 2-); \
	$(MAKE) --no-print-directory $$step OWN_SOURCE=signoff \
	  SIGNOFF_RUN_$(ECO_LEVEL)=$(SIGNOFF_OUT)/$(ECO_LEVEL)_$$eco OWN_DIR=$(BUILD)/scripts/eco-$$eco

# Base of an ECO
# The change is made on a base rebuilt from the committed files. Its GDS must
# equal those of the base's release, dates aside, so that the change lands on
# the masks that were released.
$(addprefix eco-base-record-,$(ECOS)): eco-base-record-%:
	@{ echo "# GDS digests of the base of ECO $*, written by make eco-base-record-$* (scripts/gds_digest.py)"; \
	  python3 scripts/gds_digest.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) | sed 's| $(BUILD)/| build/|'; } > eco/$*/base.sha256
	@cat eco/$*/base.sha256

$(addprefix eco-base-check-,$(ECOS)): eco-base-check-%:
	@mkdir -p $(call eco_dir,$*)
	@python3 scripts/gds_digest.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) | sed 's| $(BUILD)/| build/|' \
	  > $(call eco_dir,$*)/base.sha256
	@grep -v '^#' eco/$*/base.sha256 > $(call eco_dir,$*)/base.expected
	@if diff $(call eco_dir,$*)/base.expected $(call eco_dir,$*)/base.sha256; then \
	  echo "eco $*: the base's GDS equal those of its release"; \
	else \
	  echo "eco $*: the rebuilt base differs from its release"; exit 1; \
	fi

# Hand-off of a changed top: its own layout, views, parasitics and flat timing
# beside the partitions' views
$(addprefix eco-handoff-,$(ECOS)): eco-handoff-%:
	@$(MAKE) --no-print-directory handoff handoff-try OWN_SOURCE=signoff \
	  SIGNOFF_RUN_$(ECO_LEVEL)=$(SIGNOFF_OUT)/$(ECO_LEVEL)_$* HANDOFF_LAYOUT_$(ECO_LEVEL)=$(call eco_dir,$*)/$(ECO_LEVEL) \
	  HANDOFF_DIR=$(BUILD)/handoff-eco-$* OWN_DIR=$(BUILD)/scripts/eco-$*

$(addprefix eco-checks-,$(ECOS)): eco-checks-%:
	@mkdir -p $(CHECK_DIR)/eco-$*
	@CHECK_DEF=$(call eco_dir,$*)/$(ECO_LEVEL)/final.def CHECK_LEFS="$(CHECK_LEFS_$(ECO_LEVEL))" CHECK_SPARES_CHANGED=1 \
	  $(CHECK_TOOL) scripts/check_spares.tcl < /dev/null > $(CHECK_DIR)/eco-$*/spares.log 2>&1; \
	status=$$?; $(call CHECK_REPORT_LINES,spares) $(CHECK_DIR)/eco-$*/spares.log; exit $$status

# Flat timing
# One session for each mode and corner, with the partitions linked as their
# netlists and their parasitics read into every copy.
flat_env = PLATFORM_DIR=$(OWN_PLATFORM) FLAT_TOP=$(SIGNOFF_TOP) FLAT_PARTITIONS="$(SIGNOFF_PARTITIONS)" \
  FLAT_SDC=constraints/$(SIGNOFF_TOP).sdc FLAT_THREADS=$(OWN_THREADS) \
  $(foreach level,$(SIGNOFF_LEVELS),FLAT_NETLIST_$(level)=$(call own_netlist,$(level)) \
    FLAT_SPEF_$(level)=$(call own_spef,$(level),$(1)))

flat-timing:
	@failed=0; missing=0; \
	for mode in $(OWN_MODES); do \
	  $(foreach corner,$(OWN_CORNERS),out=$(OWN_DIR)/flat/$$mode/$(corner); rm -rf $$out; mkdir -p $$out; \
	  env $(call flat_env,$(corner)) SIGNOFF_MODE=$$mode FLAT_CORNER=$(corner) FLAT_OUT=$$out \
	    $(TIMING_TOOL) scripts/flat_timing.tcl < /dev/null > $$out/flat.log 2>&1 || failed=$$((failed + 1));) \
	done; \
	echo "mode   cor  setup_ps    tns_ps failed  hold_ps  hold_tns failed unconstr part_no  top_no  verdict"; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    out=$(OWN_DIR)/flat/$$mode/$$corner; \
	    if [ -s $$out/summary.txt ]; then cat $$out/summary.txt; \
	    else echo "$$mode $$corner did not finish: $$(grep -m 1 Error $$out/flat.log)"; missing=$$((missing + 1)); fi; \
	  done; \
	done; \
	cat $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/flat/$(mode)/$(corner)/worst.txt)) 2>/dev/null; \
	test $$failed -eq 0 && test $$missing -eq 0 || { echo "flat timing: $$failed sessions failed ($(OWN_DIR)/flat)"; exit 1; }

# Port budgets
# Each budget in the partitions' constraints against the flat top, with the
# same session as flat timing: the time outside on the worst setup path of the
# group at SS, its slack, and the hold slack of the worst hold path at FF. The
# SS and FF sessions of a mode run side by side.
BUDGET_DIR := $(OWN_DIR)/budget
budget_check_SS := setup
budget_check_FF := hold
budget_env = $(call flat_env,$(1)) BUDGET_CHECK=$(budget_check_$(1)) \
  $(foreach level,$(SIGNOFF_PARTITIONS),BUDGET_SDC_$(level)=constraints/$(level).sdc)

port-budget:
	@rm -rf $(BUDGET_DIR); failed=0; \
	for mode in $(OWN_MODES); do \
	  sessions=""; \
	  $(foreach corner,SS FF,out=$(BUDGET_DIR)/$$mode/$(corner); mkdir -p $$out; \
	  env $(call budget_env,$(corner)) SIGNOFF_MODE=$$mode FLAT_CORNER=$(corner) FLAT_OUT=$$out \
	    $(TIMING_TOOL) scripts/port_budget.tcl < /dev/null > $$out/budget.log 2>&1 & sessions="$$sessions $$!";) \
	  for session in $$sessions; do wait $$session || failed=$$((failed + 1)); done; \
	done; \
	grep -h "^port budget\|^Error" $(BUDGET_DIR)/*/*/budget.log; \
	python3 scripts/port_budget_table.py --out $(BUDGET_DIR) --source $(OWN_SOURCE) \
	  --setup $(foreach mode,$(OWN_MODES),$(BUDGET_DIR)/$(mode)/SS/groups.tsv) \
	  --hold $(foreach mode,$(OWN_MODES),$(BUDGET_DIR)/$(mode)/FF/groups.tsv) || failed=$$((failed + 1)); \
	test $$failed -eq 0 || { echo "port budget: $$failed steps failed ($(BUDGET_DIR))"; exit 1; }

# Scan shift
# The simulator shifts a pattern through every chain of the final netlist.
# The top runs with the partitions' netlists, whose chains it joins.
scan_partitions_$(SIGNOFF_TOP) = $(foreach level,$(SIGNOFF_PARTITIONS),\
  --partition $(level) $(call own_netlist,$(level)) $(BUILD)/$(level)/scan_chains.txt)

scan-shift:
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory scan-shift-$$level || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "scan shift: $$failed levels failed"; exit 1; }

$(addprefix scan-shift-,$(SIGNOFF_LEVELS)): scan-shift-%:
	@out=$(OWN_DIR)/scan/$*; rm -rf $$out; mkdir -p $$out; \
	python3 scripts/scan_shift.py --level $* --netlist $(call own_netlist,$*) --chains $(BUILD)/$*/scan_chains.txt \
	  $(scan_partitions_$*) --platform $(OWN_PLATFORM) --models $(SIM_MODELS) --out $$out > $$out/trace.log 2>&1; \
	traced=$$?; \
	grep -v "^$*\|^vmu_" $$out/trace.log; \
	if [ -f $$out/files.f ]; then \
	  $(call simulate,$$out/files.f,scan_shift_tb,1,) > $$out/shift.log 2>&1; \
	  simulated=$$?; \
	else \
	  simulated=1; echo "scan shift $*: no testbench written"; \
	fi; \
	grep -E "^(chain|MISMATCH)" $$out/shift.log 2>/dev/null | sed "s/^/$* /"; \
	if [ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && [ "$$(grep -c '^SCAN PASS' $$out/shift.log)" -eq 1 ]; then \
	  echo "scan shift $*: pass"; \
	else \
	  echo "scan shift $*: FAIL (trace exit $$traced, simulation exit $$simulated, $$out)"; exit 1; \
	fi

# Port skew
# Each partition's routed layout with its parasitics, one session for each
# mode and corner.
port-skew:
	@echo "level      mode   cor mean_ps worst_ps limit_ps verdict"; \
	failed=0; \
	for level in $(SIGNOFF_PARTITIONS); do \
	  $(MAKE) --no-print-directory port-skew-$$level || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "port skew: $$failed partitions failed"; exit 1; }

$(addprefix port-skew-,$(SIGNOFF_PARTITIONS)): port-skew-%:
	@failed=0; \
	for mode in $(OWN_MODES); do \
	  $(foreach corner,$(OWN_CORNERS),out=$(OWN_DIR)/skew/$*/$$mode/$(corner); rm -rf $$out; mkdir -p $$out; \
	  env PLATFORM_DIR=$(OWN_PLATFORM) SIGNOFF_MODE=$$mode SKEW_CORNER=$(corner) SKEW_LEVEL=$* SKEW_OUT=$$out \
	    SKEW_DB=$(call own_layout,$*) SKEW_SPEF=$(call own_spef,$*,$(corner)) SKEW_SDC=constraints/$*.sdc \
	    $(TIMING_TOOL) scripts/port_skew.tcl < /dev/null > $$out/skew.log 2>&1 || failed=$$((failed + 1)); \
	  if [ -s $$out/summary.txt ]; then \
	    grep OVER $$out/port_skew.rpt; cat $$out/summary.txt; \
	  else \
	    echo "$* $$mode $(corner) did not finish: $$(grep -m 1 Error $$out/skew.log)"; \
	  fi;) \
	done; \
	test $$failed -eq 0 || { echo "port skew $*: $$failed sessions failed ($(OWN_DIR)/skew/$*)"; exit 1; }

# Bad inputs
# Each bad case must fail with the text named in its log, and each good case
# must pass, so that a failure is seen to come from the fault alone.
CASE_DIR := $(OWN_DIR)/cases
flat_case = env PLATFORM_DIR=$(OWN_PLATFORM) SIGNOFF_MODE=func FLAT_CORNER=SS FLAT_TOP=flat_case_top \
  FLAT_PARTITIONS=flat_case_block FLAT_NETLIST_flat_case_top=tests/cases/flat_case_top.v \
  FLAT_NETLIST_flat_case_block=tests/cases/flat_case_block.v FLAT_SPEF_flat_case_top=tests/cases/flat_case_top.spef \
  FLAT_SPEF_flat_case_block=tests/cases/flat_case_block.spef FLAT_SDC=tests/cases/flat_case.sdc \
  FLAT_OUT=$(CASE_DIR)/$(1) $(2) $(TIMING_TOOL) $(or $(3),scripts/flat_timing.tcl)
budget_case = $(call flat_case,$(1),BUDGET_CHECK=setup BUDGET_SDC_flat_case_block=tests/cases/$(2) $(3),scripts/port_budget.tcl)
skew_case = env PLATFORM_DIR=$(OWN_PLATFORM) SIGNOFF_MODE=func SKEW_CORNER=SS SKEW_LEVEL=skew_case \
  SKEW_DB=tests/cases/skew_late_register.def SKEW_SPEF=$(or $(2),tests/cases/skew_case.spef) \
  SKEW_SDC=tests/cases/skew_case.sdc SKEW_OUT=$(CASE_DIR)/$(1) $(TIMING_TOOL) scripts/port_skew.tcl
# Hand-off try of one folder, mode and corner: folder, mode, corner, top, partitions
handoff_try_run = env PLATFORM_DIR=$(OWN_PLATFORM) HANDOFF_DIR=$(1) TRY_MODE=$(2) TRY_CORNER=$(3) \
  TRY_TOP=$(4) TRY_PARTITIONS="$(5)" $(TIMING_TOOL) scripts/handoff_try.tcl
scan_case = python3 scripts/scan_shift.py --level scan_case --netlist tests/cases/$(2) --chains tests/cases/$(3) \
  --platform $(OWN_PLATFORM) --models $(SIM_MODELS) --out $(CASE_DIR)/$(1) \
  && $(call simulate,$(CASE_DIR)/$(1)/files.f,scan_shift_tb,1,)

# own_case: name, pass or fail, text of its log, command
own_case = { $(4); } < /dev/null > $(CASE_DIR)/$(1).log 2>&1; status=$$?; \
  if [ $(2) = pass ]; then right=$$((status == 0)); else right=$$((status != 0)); fi; \
  if [ $$right -eq 1 ] && grep -F -q -- '$(3)' $(CASE_DIR)/$(1).log; then \
    echo "$(1): exit $$status as it should, with '$(3)'"; \
  else \
    echo "$(1): WRONG, exit $$status where it should $(2) with '$(3)' ($(CASE_DIR)/$(1).log)"; \
    touch $(CASE_DIR)/$(1).wrong; \
  fi

own-scripts-fail:
	@rm -rf $(CASE_DIR); mkdir -p $(CASE_DIR)
	@$(call own_case,flat_good,pass,func   SS,$(call flat_case,flat_good,))
	@$(call own_case,flat_open_net,fail,1 partition nets without parasitics,$(call flat_case,flat_open_net,FLAT_SPEF_flat_case_block=tests/cases/flat_case_block_open.spef))
	@$(call own_case,flat_negative,fail,setup slack -,$(call flat_case,flat_negative,FLAT_SDC=tests/cases/flat_case_fast.sdc))
	@$(call own_case,flat_missing,fail,cannot read tests/cases/no_such.spef,$(call flat_case,flat_missing,FLAT_SPEF_flat_case_top=tests/cases/no_such.spef))
	@$(call own_case,budget_good,pass,func   SS  setup flat_case_block input,$(call budget_case,budget_good,budget_case_block.sdc,))
	@$(call own_case,budget_stale,fail,no pin of flat_case_block matches data_valid,$(call budget_case,budget_stale,budget_case_stale.sdc,))
	@$(call own_case,budget_negative,fail,setup slack -,$(call budget_case,budget_negative,budget_case_block.sdc,FLAT_SDC=tests/cases/flat_case_fast.sdc))
	@$(call own_case,budget_over,fail,flat_case_block input data_in: outside 120.6 ps over the budget of 100.0 ps,$(call budget_case,budget_over,budget_case_over.sdc,))
	@$(call own_case,skew_late,fail,over 58.8 ps at data_ in,$(call skew_case,skew_late,))
	@$(call own_case,skew_missing,fail,cannot read tests/cases/no_such.spef,$(call skew_case,skew_missing,tests/cases/no_such.spef))
	@$(call own_case,handoff_missing,fail,cannot read tests/cases/no_such/ormer_vmu/ormer_vmu.v,$(call handoff_try_run,tests/cases/no_such,func,SS,ormer_vmu,))
	@$(call own_case,handoff_good,pass,handoff func  SS setup,$(call handoff_try_run,tests/cases/handoff,func,SS,flat_case_block,))
	@$(call own_case,handoff_old_name,fail,cannot read tests/cases/handoff/flat_case_block/flat_case_block_shift_SS.sdc,$(call handoff_try_run,tests/cases/handoff,shift,SS,flat_case_block,))
	@$(call own_case,scan_good,pass,SCAN PASS,$(call scan_case,scan_good,scan_case.v,scan_case_chains.txt))
	@$(call own_case,scan_crossed,fail,chain 0 ends at scan_out[1],$(call scan_case,scan_crossed,scan_case_crossed.v,scan_case_chains.txt))
	@$(call own_case,scan_enable_low,fail,scan_case: 49 scan_out bits wrong,$(call scan_case,scan_enable_low,scan_case_enable_low.v,scan_case_chains.txt))
	@$(call own_case,scan_stale,fail,chain 1: 4 flops in tests/cases/scan_case_chains_stale.txt,$(call scan_case,scan_stale,scan_case.v,scan_case_chains_stale.txt))
	@wrong=$$(find $(CASE_DIR) -name '*.wrong' | wc -l); \
	test $$wrong -eq 0 || { echo "own scripts: $$wrong cases wrong"; exit 1; }

# Hand-off
# Each level's views go to build/handoff/LEVEL, and the flat timing reports
# go with the top. The manifest lists every file with its size and hash.
# Parasitics are the sign-off run's extraction at each RC corner. The flow's
# own extraction goes along as LEVEL_flow.spef, and the constraints both as
# the source file and resolved for each mode and corner
# (LEVEL_MODE_CORNER.sdc), each in a session loaded as at sign-off with the
# run's layout and that corner's Liberty and parasitics.
HANDOFF_CORNERS := SS TT FF
handoff_layout = $(or $(HANDOFF_LAYOUT_$(1)),$(BUILD)/$(1))
handoff_views = $(call handoff_layout,$(1))/final.gds $(call handoff_layout,$(1))/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_layout,$(1))/$(1)_$(corner).lib) $(call handoff_layout,$(1))/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(call own_run,$(1))/parasitics/$(corner).spef) \
  constraints/$(1).sdc
# The SEQ libraries as sign-off reads them, written by the first session of each corner
HANDOFF_LIBERTY = $(OWN_DIR)/handoff_liberty
handoff_block_views = $(foreach level,$(SIGNOFF_PARTITIONS),$(call handoff_layout,$(level))/$(level))
handoff_sdc_env = PLATFORM_DIR=$(OWN_PLATFORM) HANDOFF_DB=$(call own_run,$(1))/layout/final.odb \
  HANDOFF_CONSTRAINTS=constraints/$(1).sdc HANDOFF_WORK=$(HANDOFF_LIBERTY) \
  HANDOFF_VIEWS="$(if $(filter $(SIGNOFF_TOP),$(1)),$(handoff_block_views))"

handoff:
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LIBERTY); mkdir -p $(OWN_DIR); \
	missing=0; \
	$(foreach level,$(SIGNOFF_LEVELS),mkdir -p $(HANDOFF_DIR)/$(level); \
	for view in $(call handoff_views,$(level)); do \
	  if echo $$view | grep -q /parasitics/; then name=$(level)_$$(basename $$view); \
	  else name=$$(basename $$view | sed 's/^final\./$(level)./'); fi; \
	  if [ -s $$view ]; then cp $$view $(HANDOFF_DIR)/$(level)/$$name; \
	  else echo "handoff $(level): missing $$view"; missing=$$((missing + 1)); fi; \
	done; \
	if [ -s $(call handoff_layout,$(level))/final.spef ]; then cp $(call handoff_layout,$(level))/final.spef $(HANDOFF_DIR)/$(level)/$(level)_flow.spef; \
	else echo "handoff $(level): missing $(call handoff_layout,$(level))/final.spef"; missing=$$((missing + 1)); fi; \
	for mode in $(OWN_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  resolved=$(level)_$${mode}_$$corner.sdc; \
	  env $(call handoff_sdc_env,$(level)) SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(level)/$(level)_$$corner.spef HANDOFF_SDC=$(HANDOFF_DIR)/$(level)/$$resolved \
	    $(HANDOFF_TOOL) scripts/handoff_sdc.tcl < /dev/null > $(OWN_DIR)/handoff_$$resolved.log 2>&1; \
	  if [ ! -s $(HANDOFF_DIR)/$(level)/$$resolved ]; then \
	    echo "handoff $(level): no $$mode constraints at $$corner ($(OWN_DIR)/handoff_$$resolved.log)"; missing=$$((missing + 1)); fi; \
	done; done;) \
	if [ -d $(OWN_DIR)/flat ]; then \
	  for report in $(OWN_DIR)/flat/*/*/setup.rpt $(OWN_DIR)/flat/*/*/hold.rpt $(OWN_DIR)/flat/*/*/summary.txt; do \
	    [ -f $$report ] || continue; \
	    relative=$${report#$(OWN_DIR)/flat/}; \
	    mkdir -p $(HANDOFF_DIR)/$(SIGNOFF_TOP)/flat_timing/$$(dirname $$relative); \
	    cp $$report $(HANDOFF_DIR)/$(SIGNOFF_TOP)/flat_timing/$$relative; \
	  done; \
	else \
	  echo "handoff: no flat timing reports ($(OWN_DIR)/flat)"; missing=$$((missing + 1)); \
	fi; \
	cd $(HANDOFF_DIR) && find . -type f ! -name manifest.txt | sort | while read -r file; do \
	  printf '%s  %12d  %s\n' "$$(sha256sum "$$file" | cut -c1-64)" "$$(stat -c %s "$$file")" "$${file#./}"; \
	done > manifest.txt; \
	echo "handoff: $$(wc -l < $(abspath $(HANDOFF_DIR))/manifest.txt) files in $(HANDOFF_DIR), $$missing missing"; \
	test $$missing -eq 0

# Clock tree figures
# Each level's routed layout at each corner: register arrivals, plain and
# behind clock gates, SRAM and partition clock pins, hold and clock buffers,
# utilization and worst slack. A record, not a check.
.PHONY: clock-report
clock-report:
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(foreach corner,$(OWN_CORNERS),out=$(OWN_DIR)/clock/$$level/$(corner); rm -rf $$out; mkdir -p $$out; \
	  env PLATFORM_DIR=$(OWN_PLATFORM) SIGNOFF_MODE=func CLOCK_CORNER=$(corner) CLOCK_LEVEL=$$level CLOCK_OUT=$$out \
	    CLOCK_DB=$(BUILD)/$$level/final.odb CLOCK_SPEF=$(BUILD)/$$level/final.spef CLOCK_SDC=constraints/$$level.sdc \
	    CLOCK_BLOCK_VIEWS="$$(test $$level = $(SIGNOFF_TOP) && echo $(flow_block_views))" \
	    $(TIMING_TOOL) scripts/clock_report.tcl < /dev/null > $$out/clock.log 2>&1 || failed=$$((failed + 1)); \
	  cat $$out/clock.rpt 2>/dev/null || echo "$$level $(corner) did not finish: $$(grep -m 1 Error $$out/clock.log)";) \
	done; \
	test $$failed -eq 0

# The hand-off as a chip team reads it: the top's netlist, parasitics and
# constraints and the partitions' Liberty from the hand-off folder alone,
# with the kit's views, in one session for each mode and corner
.PHONY: handoff-try
handoff-try:
	@failed=0; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    out=$(OWN_DIR)/handoff_try/$$mode/$$corner; rm -rf $$out; mkdir -p $$out; \
	    $(call handoff_try_run,$(HANDOFF_DIR),$$mode,$$corner,$(SIGNOFF_TOP),$(SIGNOFF_PARTITIONS)) < /dev/null > $$out/try.log 2>&1 || failed=$$((failed + 1)); \
	    grep -E "^handoff " $$out/try.log || echo "handoff try $$mode $$corner did not finish: $$(grep -m 1 Error $$out/try.log)"; \
	  done; \
	done; \
	outside=$$(grep -h "^reads" $(OWN_DIR)/handoff_try/*/*/try.log | grep -v "^reads $(HANDOFF_DIR)/" | sort -u); \
	foreign=$$(echo "$$outside" | grep -v "^reads $(OWN_PLATFORM)/" | grep -c .); \
	echo "handoff try: $$(echo "$$outside" | grep -c .) files read from the kit, $$foreign from elsewhere"; \
	echo "$$outside" | grep -v "^reads $(OWN_PLATFORM)/" | grep .; \
	test $$failed -eq 0 && test $$foreign -eq 0
