# Physical flow: floorplan to GDS, and the partition views

FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_PARTITIONS := vmu_bank vmu_access
FLOW_STAGES := 1_floorplan 2_power 3_global_place 4_place 5_cts 6_global_route 7_route
FLOW_ROUTED_STAGES := 5_cts 6_global_route 7_route
FLOW_NETLIST_vmu_bank ?= $(BUILD)/syn/vmu_bank/synth.v
FLOW_NETLIST_vmu_access ?= $(BUILD)/syn/vmu_access/synth.v
FLOW_NETLIST_ormer_vmu ?= $(BUILD)/syn/ormer_vmu/synth.v
FLOW_SDC_vmu_bank ?= constraints/vmu_bank.sdc
FLOW_SDC_vmu_access ?= constraints/vmu_access.sdc
FLOW_SDC_ormer_vmu ?= constraints/ormer_vmu.sdc
FLOW_KLAYOUT ?= klayout
FLOW_PYTHON ?= python3

# Kit views for the GDS
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram7_64x21.lef $(FLOW_PLATFORM)/lef/fakeram_256x128.lef
FLOW_GDS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_GDS_IN_ormer_vmu = $(foreach level,$(FLOW_PARTITIONS),$(BUILD)/$(level)/final.gds)

# The last stage before the final database: the route, or the timing ECO on
# it where extracted timing fell short of the flow's margins
FLOW_LAST_vmu_bank ?= 7_route
FLOW_LAST_vmu_access ?= 8_eco
FLOW_LAST_ormer_vmu ?= 8_eco

# Routed pictures in um a pixel, coarse enough to stay under 2 MB each
FLOW_PICTURE_RESOLUTION_vmu_bank ?= 0.15
FLOW_PICTURE_RESOLUTION_vmu_access ?= 0.1
FLOW_PICTURE_RESOLUTION_ormer_vmu ?= 0.2

# CI takes the bank through global placement
FLOW_CI_TARGET := flow-ci
FLOW_CI_NETLIST := $(BUILD)/vmu_bank/3_global_place.v
FLOW_CI_DEF := $(BUILD)/vmu_bank/3_global_place.def

.PHONY: flow-ci flow-all flow-cases flow-images
.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) power-$(level) global-place-$(level) place-$(level) images-$(level))
.PHONY: $(foreach level,$(LEVELS),cts-$(level) global-route-$(level) route-$(level) eco-$(level) final-$(level) gds-$(level) picture-$(level))
.PHONY: $(foreach level,$(LEVELS),views-$(level))

flow-ci: $(BUILD)/vmu_bank/3_global_place.odb flow-cases

flow-all: $(addprefix gds-,$(LEVELS)) $(addprefix views-,$(LEVELS))

flow-images: $(addprefix images-,$(LEVELS))

# Partition views for the top: abstract and one Liberty model per corner
FLOW_VIEW_CORNERS := SS TT FF
flow_block_views = $(foreach level,$(FLOW_PARTITIONS),$(BUILD)/$(level)/$(level))
flow_block_lefs = $(addsuffix .lef,$(flow_block_views))
flow_block_libs = $(foreach corner,$(FLOW_VIEW_CORNERS),$(addsuffix _$(corner).lib,$(flow_block_views)))
flow_block_latencies = $(addsuffix _SS.latency,$(flow_block_views))

# Stages from the clock tree on are repaired and timed at the slow and fast
# corners together.
flow_env = PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) $(if $(PNR_SETUP),FLOW_TOOL_SETUP=$(PNR_SETUP)) \
  FLOW_NETLIST=$(FLOW_NETLIST_$(1)) FLOW_SDC=$(FLOW_SDC_$(1)) \
  $(if $(filter $(FLOW_ROUTED_STAGES),$(2)),FLOW_CORNERS="SS FF") \
  $(if $(filter ormer_vmu,$(1)),FLOW_BLOCK_VIEWS="$(flow_block_views)")

flow_common = flow/flow.mk flow/libraries.tcl $(PNR_SETUP) flow/sdc_read.tcl flow/settings/$(1).tcl $(FLOW_SDC_$(1)) \
  flow/settings/grade.mk $(GRADE_STAMP) \
  $(if $(filter ormer_vmu,$(1)),$(flow_block_lefs) $(flow_block_libs) $(flow_block_latencies) \
    flow/partition_budgets.tcl flow/budget_groups.tcl $(foreach level,$(FLOW_PARTITIONS),$(FLOW_SDC_$(level))))

flow_inputs_1_floorplan = $(FLOW_NETLIST_$(1)) flow/1_floorplan.tcl $(wildcard flow/floorplan/$(1).tcl) \
  $(wildcard flow/floorplan/$(1).regions.tcl) \
  flow/checks/macros.tcl flow/scan_swap.tcl
flow_inputs_2_power = $(BUILD)/$(1)/1_floorplan.odb flow/2_power.tcl flow/power/*.tcl flow/checks/supply.tcl
flow_inputs_3_global_place = $(BUILD)/$(1)/2_power.odb flow/3_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/checks/supply.tcl $(if $(filter ormer_vmu,$(1)),$(foreach level,$(FLOW_PARTITIONS),$(BUILD)/$(level)/scan_chains.txt))
flow_inputs_4_place = $(BUILD)/$(1)/3_global_place.odb flow/4_place.tcl flow/checks/supply.tcl
flow_inputs_5_cts = $(BUILD)/$(1)/4_place.odb flow/5_cts.tcl flow/scan_reorder.tcl flow/checks/supply.tcl
flow_inputs_6_global_route = $(BUILD)/$(1)/5_cts.odb flow/6_global_route.tcl flow/port_buffers.tcl flow/checks/supply.tcl
flow_inputs_7_route = $(BUILD)/$(1)/6_global_route.odb flow/7_route.tcl

# One stage of one level. A stage reruns when the content of its inputs
# changes, so an unchanged database does not pull the stages behind it.
define flow_stage
$(BUILD)/$(1)/$(2).inputs: $(call flow_common,$(1)) $(call flow_inputs_$(2),$(1)) FORCE
	$$(call update_stamp,$(call flow_common,$(1)) $(call flow_inputs_$(2),$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "flow: $(1) $(2)"
	@$(call flow_env,$(1),$(2)) /usr/bin/time -f "flow: $(1) $(2) took %e s, %M kB" \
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
$(BUILD)/$(1)/6_global_route.guide: $(BUILD)/$(1)/6_global_route.odb

cts-$(1): $(BUILD)/$(1)/5_cts.odb
global-route-$(1): $(BUILD)/$(1)/6_global_route.odb
route-$(1): $(BUILD)/$(1)/7_route.odb
eco-$(1): $(BUILD)/$(1)/8_eco.odb

# Timing ECO
# Hold is repaired at the fast corner, then setup at the slow one, each in a
# session of its own. The setup step can take a few ps from ends that hold
# only just met, so hold is repaired once more at the fast corner.
$(BUILD)/$(1)/8_eco.inputs: $(call flow_common,$(1)) $(BUILD)/$(1)/7_route.odb flow/8_eco.tcl flow/port_buffers.tcl flow/checks/supply.tcl FORCE
	$$(call update_stamp,$(call flow_common,$(1)) $(BUILD)/$(1)/7_route.odb flow/8_eco.tcl flow/port_buffers.tcl flow/checks/supply.tcl)

$(BUILD)/$(1)/8_eco.odb: $(BUILD)/$(1)/8_eco.inputs
	@echo "flow: $(1) 8_eco"
	@$(call flow_env,$(1),eco) FLOW_CORNER=FF FLOW_ECO_STEP=hold FLOW_ECO_SOURCE=7_route \
	  /usr/bin/time -f "flow: $(1) 8_eco hold took %e s, %M kB" \
	  $(PNR) -exit flow/8_eco.tcl > $(BUILD)/$(1)/8_eco_hold.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/8_eco_hold.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/8_eco_hold.log
	@$(call flow_env,$(1),eco) FLOW_CORNER=SS FLOW_ECO_STEP=setup FLOW_ECO_SOURCE=8_eco_hold \
	  /usr/bin/time -f "flow: $(1) 8_eco setup took %e s, %M kB" \
	  $(PNR) -exit flow/8_eco.tcl > $(BUILD)/$(1)/8_eco_setup.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/8_eco_setup.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/8_eco_setup.log
	@$(call flow_env,$(1),eco) FLOW_CORNER=FF FLOW_ECO_STEP=rehold FLOW_ECO_SOURCE=8_eco_setup \
	  /usr/bin/time -f "flow: $(1) 8_eco rehold took %e s, %M kB" \
	  $(PNR) -exit flow/8_eco.tcl > $(BUILD)/$(1)/8_eco_rehold.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/8_eco_rehold.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/8_eco_rehold.log
	@cp $(BUILD)/$(1)/8_eco_rehold.odb $$@

# Final database, DEF, netlist and parasitics. The last stage of a level is
# the routed one, or the ECO that follows it where the level has one.
$(BUILD)/$(1)/final.inputs: $(call flow_common,$(1)) $(BUILD)/$(1)/$(FLOW_LAST_$(1)).odb flow/final.tcl flow/final_timing.tcl flow/checks/supply.tcl FORCE
	$$(call update_stamp,$(call flow_common,$(1)) $(BUILD)/$(1)/$(FLOW_LAST_$(1)).odb flow/final.tcl flow/final_timing.tcl flow/checks/supply.tcl)

# The timing of the final database is read one corner a session, as at
# sign-off, and final.summary holds both.
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/final.inputs
	@echo "flow: $(1) final from $(FLOW_LAST_$(1))"
	@$(call flow_env,$(1),final) FLOW_FINAL_SOURCE=$(FLOW_LAST_$(1)) /usr/bin/time -f "flow: $(1) final took %e s, %M kB" \
	  $(PNR) -exit flow/final.tcl > $(BUILD)/$(1)/final.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/final.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/final.log
	@for corner in SS FF; do \
	  $(call flow_env,$(1),timing) FLOW_CORNER=$$$$corner $(PNR) -exit flow/final_timing.tcl \
	    > $(BUILD)/$(1)/final_$$$$corner.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/final_$$$$corner.log; exit 1; }; \
	done
	@cat $(BUILD)/$(1)/final_SS.summary $(BUILD)/$(1)/final_FF.summary > $(BUILD)/$(1)/final.summary

final-$(1): $(BUILD)/$(1)/final.odb
	@cat $(BUILD)/$(1)/final.summary

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cell
# layouts, as the stock flow does. The technology file names its LEFs
# relative to the DEF's folder, or the GDS loses its vias. The dates in the
# GDS are set to zero, so that the same layout always gives the same file.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(FLOW_GDS_IN_$(1)) flow/flow.mk flow/gds_dates.py
	@$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt --reference-dir $(BUILD)/$(1) \
	  --lef-files $(FLOW_LEFS) $(if $(filter ormer_vmu,$(1)),$(flow_block_lefs))
	@GDS_ALLOW_EMPTY='fakeram.*' $(FLOW_KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$(FLOW_GDS) $(FLOW_GDS_IN_$(1))" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/final_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/final_gds.log; rm -f $$@; exit 1; }
	@if grep -q ERROR $(BUILD)/$(1)/final_gds.log; then grep ERROR $(BUILD)/$(1)/final_gds.log | head; rm -f $$@; exit 1; fi
	@$(FLOW_PYTHON) flow/gds_dates.py $$@
	@echo "flow: $$@"

gds-$(1): $(BUILD)/$(1)/final.gds

# Picture of the routed level for the run records
picture-$(1): $(BUILD)/$(1)/final.def
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DEF=$$< FLOW_IMAGE=$(BUILD)/$(1)/final.png \
	  FLOW_IMAGE_RESOLUTION=$(FLOW_PICTURE_RESOLUTION_$(1)) \
	  $(if $(filter ormer_vmu,$(1)),FLOW_BLOCK_VIEWS="$(flow_block_views)") \
	  $(OPENROAD) -exit flow/draw.tcl > $(BUILD)/$(1)/final.draw.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/final.draw.log; exit 1; }
	@echo "flow: $(BUILD)/$(1)/final.png"

images-$(1): $(BUILD)/$(1)/2_power.def $(BUILD)/$(1)/4_place.def
	@for stage in 2_power 4_place; do \
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) \
	  FLOW_DEF=$(BUILD)/$(1)/$$$$stage.def FLOW_IMAGE=$(BUILD)/$(1)/$$$$stage.png \
	  $(if $(filter ormer_vmu,$(1)),FLOW_BLOCK_VIEWS="$(flow_block_views)") \
	  $(OPENROAD) -exit flow/draw.tcl > $(BUILD)/$(1)/$$$$stage.draw.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/$$$$stage.draw.log; exit 1; }; \
	  echo "flow: $(BUILD)/$(1)/$$$$stage.png"; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call flow_level,$(level))))

# Views of each level
# The top's serve its hand-off, the partitions' also the top's own flow. Written from the final database and its extracted parasitics, each corner
# in a session of its own and from a copy of the SDC without set_driving_cell,
# whose delay would otherwise be counted into every arc.
define flow_views
$(BUILD)/$(1)/views.inputs: $(call flow_common,$(1)) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl FORCE
	$$(call update_stamp,$(call flow_common,$(1)) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl)

$(BUILD)/$(1)/$(1).lef $(foreach corner,$(FLOW_VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib $(BUILD)/$(1)/$(1)_$(corner).latency) &: $(BUILD)/$(1)/views.inputs
	@grep -v set_driving_cell $(FLOW_SDC_$(1)) > $(BUILD)/$(1)/views.sdc
	@for corner in $(FLOW_VIEW_CORNERS); do \
	  $(call flow_env,$(1),views) FLOW_SDC=$(BUILD)/$(1)/views.sdc FLOW_CORNER=$$$$corner \
	  $(PNR) -exit flow/views.tcl > $(BUILD)/$(1)/views_$$$$corner.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
	@echo "flow: $(1) views written"

views-$(1): $(BUILD)/$(1)/$(1).lef
endef

$(foreach level,$(LEVELS),$(eval $(call flow_views,$(level))))

# Bad inputs
# Each case runs the bank stages in a folder of its own until one fails, and
# passes only if the stage named fails with the check's own message.
FLOW_CASES := unmatched_sdc macro_overlap supply_open unconstrained_sdc no_period
flow_case_unmatched_sdc = 1_floorplan FLOW_SDC=tests/cases/flow_unmatched.sdc "SDC queries match nothing"
flow_case_macro_overlap = 1_floorplan FLOW_SETTINGS_OVERRIDE=tests/cases/flow_macro_overlap.tcl "macro fault"
flow_case_supply_open = 2_power FLOW_SETTINGS_OVERRIDE=tests/cases/flow_supply_open.tcl "supply grid VDD is open"
flow_case_unconstrained_sdc = 3_global_place FLOW_SDC=tests/cases/flow_unconstrained.sdc "unconstrained endpoint rsp_"
flow_case_no_period = 1_floorplan CLK_PERIOD_PS=fast "CLK_PERIOD_PS gives no clk period"

flow-cases: $(FLOW_NETLIST_vmu_bank)
	@failed=0; \
	for case in $(FLOW_CASES); do \
	  out=$(BUILD)/flow/cases/$$case; rm -rf $$out; mkdir -p $$out; \
	  case $$case in \
	    unmatched_sdc) set -- $(flow_case_unmatched_sdc) ;; \
	    macro_overlap) set -- $(flow_case_macro_overlap) ;; \
	    supply_open) set -- $(flow_case_supply_open) ;; \
	    unconstrained_sdc) set -- $(flow_case_unconstrained_sdc) ;; \
	    no_period) set -- $(flow_case_no_period) ;; \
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
