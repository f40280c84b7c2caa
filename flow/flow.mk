# Physical flow through placement: floorplan, power grid, scan and placement

FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_PARTITIONS := vmu_bank vmu_access
FLOW_STAGES := 1_floorplan 2_power 3_global_place 4_place
FLOW_NETLIST_vmu_bank ?= $(BUILD)/syn/vmu_bank/synth.v
FLOW_NETLIST_vmu_access ?= $(BUILD)/syn/vmu_access/synth.v
FLOW_NETLIST_ormer_vmu ?= $(BUILD)/syn/ormer_vmu/synth.v
FLOW_SDC_vmu_bank ?= constraints/vmu_bank.sdc
FLOW_SDC_vmu_access ?= constraints/vmu_access.sdc
FLOW_SDC_ormer_vmu ?= constraints/ormer_vmu.sdc

# CI takes the bank through global placement
FLOW_CI_TARGET := flow-ci
FLOW_CI_NETLIST := $(BUILD)/vmu_bank/3_global_place.v
FLOW_CI_DEF := $(BUILD)/vmu_bank/3_global_place.def

.PHONY: flow-ci flow-all flow-cases flow-images
.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) power-$(level) global-place-$(level) place-$(level) images-$(level))
.PHONY: $(foreach level,$(FLOW_PARTITIONS),views-$(level))

flow-ci: $(BUILD)/vmu_bank/3_global_place.odb flow-cases

flow-all: $(addprefix place-,$(LEVELS))

flow-images: $(addprefix images-,$(LEVELS))

# Partition views for the top: abstract and one Liberty model per corner
flow_block_lefs = $(foreach level,$(FLOW_PARTITIONS),$(BUILD)/$(level)/$(level).lef)
flow_block_libs = $(foreach level,$(FLOW_PARTITIONS),$(BUILD)/$(level)/$(level)_SS.lib)

flow_env = PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) \
  FLOW_NETLIST=$(FLOW_NETLIST_$(1)) FLOW_SDC=$(FLOW_SDC_$(1)) \
  $(if $(filter ormer_vmu,$(1)),FLOW_BLOCK_LEFS="$(flow_block_lefs)" FLOW_BLOCK_LIBS="$(flow_block_libs)")

flow_common = flow/flow.mk flow/libraries.tcl flow/sdc_read.tcl flow/settings/$(1).tcl $(FLOW_SDC_$(1)) \
  $(if $(filter ormer_vmu,$(1)),$(flow_block_lefs) $(flow_block_libs))

flow_inputs_1_floorplan = $(FLOW_NETLIST_$(1)) flow/1_floorplan.tcl $(wildcard flow/floorplan/$(1).tcl) \
  flow/checks/macros.tcl flow/scan_swap.tcl
flow_inputs_2_power = $(BUILD)/$(1)/1_floorplan.odb flow/2_power.tcl flow/power/*.tcl flow/checks/supply.tcl
flow_inputs_3_global_place = $(BUILD)/$(1)/2_power.odb flow/3_global_place.tcl flow/scan_stitch.tcl \
  flow/checks/supply.tcl $(if $(filter ormer_vmu,$(1)),$(foreach level,$(FLOW_PARTITIONS),$(BUILD)/$(level)/scan_chains.txt))
flow_inputs_4_place = $(BUILD)/$(1)/3_global_place.odb flow/4_place.tcl flow/checks/supply.tcl

# One stage of one level. A stage reruns when the content of its inputs
# changes, so an unchanged database does not pull the stages behind it.
define flow_stage
$(BUILD)/$(1)/$(2).inputs: $(call flow_common,$(1)) $(call flow_inputs_$(2),$(1)) FORCE
	$$(call update_stamp,$(call flow_common,$(1)) $(call flow_inputs_$(2),$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "flow: $(1) $(2)"
	@$(call flow_env,$(1)) /usr/bin/time -f "flow: $(1) $(2) took %e s" \
	  $(PNR) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/$(2).log
endef

define flow_level
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(1),$(stage))))

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
power-$(1): $(BUILD)/$(1)/2_power.odb
global-place-$(1): $(BUILD)/$(1)/3_global_place.odb
place-$(1): $(BUILD)/$(1)/4_place.odb
	@cat $(BUILD)/$(1)/4_place.summary

$(BUILD)/$(1)/3_global_place.v $(BUILD)/$(1)/3_global_place.def $(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/3_global_place.odb
$(BUILD)/$(1)/2_power.def: $(BUILD)/$(1)/2_power.odb
$(BUILD)/$(1)/4_place.def: $(BUILD)/$(1)/4_place.odb

images-$(1): $(BUILD)/$(1)/2_power.def $(BUILD)/$(1)/4_place.def
	@for stage in 2_power 4_place; do \
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) \
	  FLOW_DEF=$(BUILD)/$(1)/$$$$stage.def FLOW_IMAGE=$(BUILD)/$(1)/$$$$stage.png \
	  $(if $(filter ormer_vmu,$(1)),FLOW_BLOCK_LEFS="$(flow_block_lefs)") \
	  $(OPENROAD) -exit flow/draw.tcl > $(BUILD)/$(1)/$$$$stage.draw.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/$$$$stage.draw.log; exit 1; }; \
	  echo "flow: $(BUILD)/$(1)/$$$$stage.png"; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call flow_level,$(level))))

# Partition views
# The Liberty models come from a copy of the SDC without set_driving_cell,
# whose delay would otherwise be counted into every arc. Each corner is
# written in a session of its own. FLOW_VIEW_SOURCE names the stage whose
# database they describe, the placed one until the layout goes further.
FLOW_VIEW_SOURCE ?= 4_place
FLOW_VIEW_CORNERS := SS TT FF

define flow_views
$(BUILD)/$(1)/views.inputs: $(call flow_common,$(1)) $(BUILD)/$(1)/$(FLOW_VIEW_SOURCE).odb flow/5_views.tcl FORCE
	$$(call update_stamp,$(call flow_common,$(1)) $(BUILD)/$(1)/$(FLOW_VIEW_SOURCE).odb flow/5_views.tcl)

$(BUILD)/$(1)/$(1).lef $(foreach corner,$(FLOW_VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) &: $(BUILD)/$(1)/views.inputs
	@grep -v set_driving_cell $(FLOW_SDC_$(1)) > $(BUILD)/$(1)/views.sdc
	@for corner in $(FLOW_VIEW_CORNERS); do \
	  $(call flow_env,$(1)) FLOW_SDC=$(BUILD)/$(1)/views.sdc FLOW_CORNER=$$$$corner FLOW_VIEW_SOURCE=$(FLOW_VIEW_SOURCE) \
	  $(PNR) -exit flow/5_views.tcl > $(BUILD)/$(1)/5_views_$$$$corner.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/5_views_$$$$corner.log; exit 1; }; \
	done
	@echo "flow: $(1) views written"

views-$(1): $(BUILD)/$(1)/$(1).lef
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_views,$(level))))

# Bad inputs
# Each case runs the bank stages in a folder of its own until one fails, and
# passes only if the stage named fails with the check's own message.
FLOW_CASES := unmatched_sdc macro_overlap supply_open unconstrained_sdc
flow_case_unmatched_sdc = 1_floorplan FLOW_SDC=tests/cases/flow_unmatched.sdc "SDC queries match nothing"
flow_case_macro_overlap = 1_floorplan FLOW_SETTINGS_OVERRIDE=tests/cases/flow_macro_overlap.tcl "macro fault"
flow_case_supply_open = 2_power FLOW_SETTINGS_OVERRIDE=tests/cases/flow_supply_open.tcl "supply grid VDD is open"
flow_case_unconstrained_sdc = 3_global_place FLOW_SDC=tests/cases/flow_unconstrained.sdc "unconstrained endpoint rsp_"

flow-cases: $(FLOW_NETLIST_vmu_bank)
	@failed=0; \
	for case in $(FLOW_CASES); do \
	  out=$(BUILD)/flow/cases/$$case; rm -rf $$out; mkdir -p $$out; \
	  case $$case in \
	    unmatched_sdc) set -- $(flow_case_unmatched_sdc) ;; \
	    macro_overlap) set -- $(flow_case_macro_overlap) ;; \
	    supply_open) set -- $(flow_case_supply_open) ;; \
	    unconstrained_sdc) set -- $(flow_case_unconstrained_sdc) ;; \
	  esac; \
	  expected=$$1; override=$$2; message=$$3; failing=; \
	  for stage in $(FLOW_STAGES); do \
	    env $(call flow_env,vmu_bank) FLOW_OUT=$$out $$override \
	      $(PNR) -exit flow/$$stage.tcl > $$out/$$stage.log 2>&1 || { failing=$$stage; break; }; \
	    test $$stage = $$expected && break; \
	  done; \
	  if [ "$$failing" = "$$expected" ] && grep -q -- "$$message" $$out/$$stage.log; then \
	    echo "flow case $$case: $$expected fails as it should ($$message)"; \
	  else \
	    echo "flow case $$case: WRONG, $${failing:-no stage} failed where $$expected should with '$$message' ($$out)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
