# Floorplan, scan and Vt checks on the placed levels

CHECK_SCRIPTS := outline pins macros layers scan vt spares
CHECK_STAGE ?= 4_place
CHECK_DIR := $(BUILD)/checks
CHECK_TOOL ?= $(PNR) -no_init -exit
CHECK_LEFS_ormer_vmu ?= $(BUILD)/vmu_bank/vmu_bank.lef $(BUILD)/vmu_access/vmu_access.lef
CHECK_CASE_LEFS := tests/cases/vmu_bank_abstract.lef tests/cases/vmu_access_abstract.lef
CHECK_REPORT_LINES = grep -E "^($(1) |$(1):|         |Error|\[ERROR)"

# CI has the bank through global placement only
CHECKS_CI_TARGET := checks-ci

.PHONY: checks checks-ci check-scripts-fail $(addprefix checks-,$(LEVELS))

checks: $(addprefix checks-,$(LEVELS))

checks-ci: check-scripts-fail
	$(MAKE) checks-vmu_bank CHECK_STAGE=3_global_place

$(addprefix checks-,$(LEVELS)): checks-%:
	@mkdir -p $(CHECK_DIR)/$*
	@failed=0; \
	for script in $(CHECK_SCRIPTS); do \
	  log=$(CHECK_DIR)/$*/$$script.log; \
	  CHECK_DEF=$(BUILD)/$*/$(CHECK_STAGE).def CHECK_LEFS="$(CHECK_LEFS_$*)" CHECK_NETLIST=$(FLOW_NETLIST_$*) \
	    $(CHECK_TOOL) scripts/check_$$script.tcl < /dev/null > $$log 2>&1 || failed=$$((failed + 1)); \
	  $(call CHECK_REPORT_LINES,$$script) $$log; \
	done; \
	test $$failed -eq 0 || { echo "checks $*: $$failed of $(words $(CHECK_SCRIPTS)) scripts failed"; exit 1; }

# Spare reach on the routed layouts
.PHONY: spares-routed
spares-routed:
	@failed=0; \
	$(foreach level,$(LEVELS),mkdir -p $(CHECK_DIR)/$(level); \
	  CHECK_DEF=$(BUILD)/$(level)/final.def CHECK_LEFS="$(CHECK_LEFS_$(level))" \
	    $(CHECK_TOOL) scripts/check_spares.tcl < /dev/null > $(CHECK_DIR)/$(level)/spares_routed.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  $(call CHECK_REPORT_LINES,spares) $(CHECK_DIR)/$(level)/spares_routed.log;) \
	test $$failed -eq 0

# Every script must fail on its bad input, with exactly the misses listed.
check-scripts-fail:
	@mkdir -p $(CHECK_DIR)/cases
	@failed=0; \
	while read script input settings misses text; do \
	  case "$$script" in ''|'#'*) continue ;; esac; \
	  log=$(CHECK_DIR)/cases/$${input%.def}.$$script.log; \
	  if [ "$$settings" = - ]; then settings=; else settings=tests/cases/$$settings; fi; \
	  CHECK_DEF=tests/cases/$$input CHECK_SETTINGS=$$settings CHECK_LEFS="$(CHECK_CASE_LEFS)" CHECK_NETLIST=tests/cases/$${input%.def}.v \
	    $(CHECK_TOOL) scripts/check_$$script.tcl < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  found=$$(grep -c ' MISS$$' $$log); \
	  if [ $$misses -gt 0 ]; then \
	    grep ' MISS$$' $$log | grep -F -q -- "$$text"; named=$$?; \
	  else \
	    grep -F -q -- "$$text" $$log; named=$$?; \
	  fi; \
	  if [ $$status -ne 0 ] && [ $$found -eq $$misses ] && [ $$named -eq 0 ]; then \
	    echo "fails as it should  $$script $$input: $$text"; \
	  else \
	    echo "WRONG  $$script $$input: exit $$status and $$found misses, where $$misses naming '$$text' were due ($$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < tests/cases/expected.txt; \
	test $$failed -eq 0
