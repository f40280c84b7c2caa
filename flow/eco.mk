# Metal-only ECOs on the routed top
# An ECO names an RTL and bench patch and a change list in eco/NAME. The base
# is built from the committed files as it stands, then the patched design is
# synthesized for equivalence and the change is made in the base's metal.

# A change list names instances of its own base, so a change is built from
# its release's commit. eco/metal1 is release 1.2.1, on the base of 1.2
# (3e79f99), and the base of 1.3 has none yet.
ECOS ?=
ECO_LEVEL := ormer_vmu
eco_dir = $(BUILD)/eco/$(1)

.PHONY: $(addprefix eco-,$(ECOS)) $(addprefix eco-picture-,$(ECOS))

define eco_flow
# Changed design: the patched copies of the files that the patch touches
$(call eco_dir,$(1))/design.json: designs/$(ECO_LEVEL).json eco/$(1)/rtl.patch scripts/eco_design.py
	@mkdir -p $$(@D)
	@python3 scripts/eco_design.py designs/$(ECO_LEVEL).json eco/$(1)/rtl.patch $(call eco_dir,$(1))/src $$@

# Synthesis of the changed design, which equivalence compares the ECO with
$(call eco_dir,$(1))/syn/synth.v: $(call eco_dir,$(1))/design.json constraints/$(ECO_LEVEL).sdc tools/synth.tcl $(GRADE_STAMP)
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $$< > $$(@D)/files.f
	$$(call synthesize,$(ECO_LEVEL),$$(@D)/files.f,$$(@D),$(SYNTH_THREADS)) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }

# The change in spare cells, routed incrementally
$(call eco_dir,$(1))/$(ECO_LEVEL)/9_metal_eco.odb: $(BUILD)/$(ECO_LEVEL)/final.odb eco/$(1)/changes.eco \
    flow/9_metal_eco.tcl $(call flow_common,$(ECO_LEVEL))
	@mkdir -p $$(@D)
	@echo "flow: $(ECO_LEVEL) 9_metal_eco ($(1))"
	@$(call flow_env,$(ECO_LEVEL),eco) FLOW_OUT=$$(@D) FLOW_ECO_BASE=$(BUILD)/$(ECO_LEVEL)/final.odb \
	  FLOW_ECO_CHANGES=eco/$(1)/changes.eco /usr/bin/time -f "flow: $(ECO_LEVEL) 9_metal_eco took %e s, %M kB" \
	  $(PNR) -exit flow/9_metal_eco.tcl > $$(@D)/9_metal_eco.log 2>&1 \
	  || { tail -n 30 $$(@D)/9_metal_eco.log; exit 1; }
	@tail -n 1 $$(@D)/9_metal_eco.log
	@cat $$(@D)/9_metal_eco.spares

# Final database, parasitics and timing, as for the base
$(call eco_dir,$(1))/$(ECO_LEVEL)/final.def: $(call eco_dir,$(1))/$(ECO_LEVEL)/9_metal_eco.odb flow/final.tcl flow/final_timing.tcl \
    flow/eco_paths.tcl
	@$(call flow_env,$(ECO_LEVEL),final) FLOW_OUT=$$(@D) FLOW_FINAL_SOURCE=9_metal_eco \
	  $(PNR) -exit flow/final.tcl > $$(@D)/final.log 2>&1 || { tail -n 30 $$(@D)/final.log; exit 1; }
	@for corner in SS FF; do \
	  $(call flow_env,$(ECO_LEVEL),timing) FLOW_OUT=$$(@D) FLOW_CORNER=$$$$corner $(PNR) -exit flow/final_timing.tcl \
	    > $$(@D)/final_$$$$corner.log 2>&1 || { tail -n 30 $$(@D)/final_$$$$corner.log; exit 1; }; \
	done
	@cat $$(@D)/final_SS.summary $$(@D)/final_FF.summary > $$(@D)/final.summary
	@for corner in SS FF; do \
	  for side in base eco; do \
	    layout=$$$$(test $$$$side = base && echo $(BUILD)/$(ECO_LEVEL) || echo $$(@D)); \
	    $(call flow_env,$(ECO_LEVEL),timing) FLOW_CORNER=$$$$corner FLOW_ECO_LAYOUT=$$$$layout FLOW_ECO_SIDE=$$$$side \
	      FLOW_ECO_PINS=$$(@D)/9_metal_eco.pins FLOW_ECO_REPORT=$$(@D)/paths_$$$${side}_$$$$corner.txt \
	      $(PNR) -exit flow/eco_paths.tcl > $$(@D)/paths_$$$${side}_$$$$corner.log 2>&1 \
	      || { tail -n 20 $$(@D)/paths_$$$${side}_$$$$corner.log; exit 1; }; \
	  done; \
	done
	@echo "touched paths, ps, before (base) and after (change):"
	@paste -d '\n' $$(@D)/paths_base_SS.txt $$(@D)/paths_eco_SS.txt $$(@D)/paths_base_FF.txt $$(@D)/paths_eco_FF.txt \
	  | tee $$(@D)/touched_paths.txt

# GDS, merged as the base's, with the partitions' own GDS
$(call eco_dir,$(1))/$(ECO_LEVEL)/final.gds: $(call eco_dir,$(1))/$(ECO_LEVEL)/final.def $(FLOW_GDS_IN_$(ECO_LEVEL)) flow/eco.mk flow/gds_dates.py
	@$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $$(@D)/klayout.lyt --reference-dir $$(@D) --lef-files $(FLOW_LEFS) $(flow_block_lefs)
	@GDS_ALLOW_EMPTY='fakeram.*' $(FLOW_KLAYOUT) -zz -rd design_name=$(ECO_LEVEL) -rd in_def=$$< \
	  -rd in_files="$(FLOW_GDS) $(FLOW_GDS_IN_$(ECO_LEVEL))" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $$(@D)/final_gds.log 2>&1 \
	  || { tail -n 20 $$(@D)/final_gds.log; rm -f $$@; exit 1; }
	@if grep -q ERROR $$(@D)/final_gds.log; then grep ERROR $$(@D)/final_gds.log | head; rm -f $$@; exit 1; fi
	@$(FLOW_PYTHON) flow/gds_dates.py $$@
	@echo "flow: $$@"

# Views of the changed top, one corner a session, as for the base
$(call eco_dir,$(1))/$(ECO_LEVEL)/$(ECO_LEVEL).lef: $(call eco_dir,$(1))/$(ECO_LEVEL)/final.def flow/views.tcl
	@grep -v set_driving_cell $(FLOW_SDC_$(ECO_LEVEL)) > $$(@D)/views.sdc
	@for corner in $(FLOW_VIEW_CORNERS); do \
	  $(call flow_env,$(ECO_LEVEL),views) FLOW_OUT=$$(@D) FLOW_SDC=$$(@D)/views.sdc FLOW_CORNER=$$$$corner \
	  $(PNR) -exit flow/views.tcl > $$(@D)/views_$$$$corner.log 2>&1 \
	  || { tail -n 30 $$(@D)/views_$$$$corner.log; exit 1; }; \
	done
	@echo "flow: $(ECO_LEVEL) views of ECO $(1) written"

eco-$(1): $(call eco_dir,$(1))/syn/synth.v $(call eco_dir,$(1))/$(ECO_LEVEL)/final.gds $(call eco_dir,$(1))/$(ECO_LEVEL)/$(ECO_LEVEL).lef
	@cat $(call eco_dir,$(1))/$(ECO_LEVEL)/final.summary

eco-picture-$(1): $(call eco_dir,$(1))/$(ECO_LEVEL)/final.def
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DEF=$$< FLOW_IMAGE=$(call eco_dir,$(1))/$(ECO_LEVEL)/final.png \
	  FLOW_IMAGE_RESOLUTION=$(FLOW_PICTURE_RESOLUTION_$(ECO_LEVEL)) FLOW_BLOCK_VIEWS="$(flow_block_views)" \
	  $(OPENROAD) -exit flow/draw.tcl > $(call eco_dir,$(1))/$(ECO_LEVEL)/final.draw.log 2>&1 \
	  || { tail -n 20 $(call eco_dir,$(1))/$(ECO_LEVEL)/final.draw.log; exit 1; }
	@echo "flow: $(call eco_dir,$(1))/$(ECO_LEVEL)/final.png"
endef

$(foreach eco,$(ECOS),$(eval $(call eco_flow,$(eco))))
