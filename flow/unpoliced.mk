# ============================================================================
# unpoliced.mk
# Release 1.3: the functional ECO for unpoliced rate profiles, made on the
# signed database of the block as released
# ============================================================================

# Included from the Makefile after flow/backend.mk and flow/unpoliced_source.mk,
# whose rules, paths and patched copy of the sources (unpoliced-source) it
# uses. The base flow, its scripts and its database stay as they are: the
# ECO reads $(SAV_DIR)/eco_final.odb and writes only under $(UNPOLICED_DIR).

# UNPOLICED_DIR, UNPOLICED_SRC, UNPOLICED_DESIGN and UNPOLICED_RTL_FILES
# come from flow/unpoliced_source.mk
UNPOLICED_STAMPS   = $(UNPOLICED_DIR)/stamps
UNPOLICED_LOGS     = $(UNPOLICED_DIR)/logs
UNPOLICED_STEM     = unpoliced
UNPOLICED_CONFIG   = signoff/sav_unpoliced.toml
UNPOLICED_SCRIPT   = flow/eco_unpoliced.tcl
UNPOLICED_START    = $(SAV_DIR)/eco_final.odb
# The start database's extraction, made by a session of its own
UNPOLICED_START_SPEF = $(UNPOLICED_DIR)/start.spef
UNPOLICED_VIEWS    = $(UNPOLICED_DIR)/views

# The ECO's routing runs beside the base's sign-off, whose -j 10 takes the
# rest of the cores
UNPOLICED_THREADS ?= 4

UNPOLICED_BUILD    = $(UNPOLICED_DIR)/synth.v $(UNPOLICED_DIR)/$(UNPOLICED_STEM).gds \
                     $(foreach corner,$(VIEW_CORNERS),$(UNPOLICED_VIEWS)/sav_$(corner).lib) \
                     $(UNPOLICED_VIEWS)/sav.gds

.PHONY: unpoliced unpoliced-synth unpoliced-eco

unpoliced:       $(UNPOLICED_BUILD)
unpoliced-synth: $(UNPOLICED_DIR)/synth.v
unpoliced-eco:   $(UNPOLICED_DIR)/$(UNPOLICED_STEM).odb

# Every rule below logs into the ECO's own folder
$(UNPOLICED_DIR)/%: LOGS = $(UNPOLICED_LOGS)

# ----------------------------------------------------------------------------
# The patched RTL, synthesised by the flow's own script and settings: the
# netlist that equivalence proves the edited layout against
# ----------------------------------------------------------------------------

$(UNPOLICED_STAMPS)/synth.stamp: FORCE | unpoliced-source $(PLATFORM_DIR)/sav_tech.lef
	@$(PYTHON) flow/stamp.py $@ --value "WINDOW_DEPTH=$(WINDOW_DEPTH)" \
	    --value "$(call settings,$(SYNTH_SETTINGS))" flow/synth.tcl $(UNPOLICED_RTL_FILES) $(STAMPS)/setup.stamp

$(UNPOLICED_DIR)/synth.v: $(UNPOLICED_STAMPS)/synth.stamp | $(PLATFORM_DIR)/sav_tech.lef
	$(call synth_run,$(UNPOLICED_DIR),$(WINDOW_DEPTH),$(UNPOLICED_RTL_FILES))

# ----------------------------------------------------------------------------
# The edit on the signed database, then fill, GDS and views as for the base
# ----------------------------------------------------------------------------

$(UNPOLICED_STAMPS)/start.stamp: FORCE | $(UNPOLICED_START)
	@mkdir -p $(UNPOLICED_STAMPS)
	$(call stage_stamp,flow/eco_unpoliced_start.tcl,$(UNPOLICED_START))

$(UNPOLICED_START_SPEF): $(UNPOLICED_STAMPS)/start.stamp
	$(call backend_run,flow/eco_unpoliced_start.tcl,$@,14_unpoliced_start,$(THREADS),BUILD_DIR=$(UNPOLICED_DIR) ECO_INPUT=$(UNPOLICED_START) ECO_START_SPEF=$@)

$(UNPOLICED_STAMPS)/edit.stamp: FORCE | $(UNPOLICED_START) $(UNPOLICED_START_SPEF)
	@mkdir -p $(UNPOLICED_STAMPS)
	$(call stage_stamp,$(UNPOLICED_SCRIPT),$(SDC_FUNC) $(SDC_SHIFT) $(UNPOLICED_START) $(UNPOLICED_START_SPEF))

$(UNPOLICED_DIR)/edit.odb: $(UNPOLICED_STAMPS)/edit.stamp
	$(call backend_run,$(UNPOLICED_SCRIPT),$@,14_unpoliced_edit,$(UNPOLICED_THREADS),BUILD_DIR=$(UNPOLICED_DIR) ECO_INPUT=$(UNPOLICED_START) ECO_START_SPEF=$(UNPOLICED_START_SPEF) ECO_OUTPUT=$@ ROUTE_THREADS=$(UNPOLICED_THREADS))

$(UNPOLICED_STAMPS)/finish.stamp: FORCE | $(UNPOLICED_DIR)/edit.odb
	$(call stage_stamp,$(FINISH_SCRIPT),$(UNPOLICED_DIR)/edit.odb)

$(UNPOLICED_DIR)/$(UNPOLICED_STEM).odb: $(UNPOLICED_STAMPS)/finish.stamp
	$(call backend_run,$(FINISH_SCRIPT),$@,15_unpoliced_finish,$(THREADS),BUILD_DIR=$(UNPOLICED_DIR) FINISH_INPUT=$(UNPOLICED_DIR)/edit.odb FINISH_OUTPUT=$(UNPOLICED_DIR)/$(UNPOLICED_STEM))

$(UNPOLICED_STAMPS)/gds.stamp: FORCE | $(UNPOLICED_DIR)/$(UNPOLICED_STEM).odb
	@$(PYTHON) flow/stamp.py $@ $(GDS_SCRIPT) $(KLAYOUT_TECH) $(KIT_LAYER_MAP) $(CELL_GDS) $(UNPOLICED_DIR)/$(UNPOLICED_STEM).def

$(UNPOLICED_DIR)/$(UNPOLICED_STEM).gds: $(UNPOLICED_STAMPS)/gds.stamp
	$(call klayout_stream,$(UNPOLICED_DIR)/$(UNPOLICED_STEM).def,$@,16_unpoliced_gds)

$(UNPOLICED_STAMPS)/views.stamp: FORCE | $(UNPOLICED_DIR)/$(UNPOLICED_STEM).odb
	$(call stage_stamp,$(VIEWS_SCRIPT),$(SDC_FUNC) $(SDC_SHIFT) flow/stack_setup.py $(UNPOLICED_DIR)/$(UNPOLICED_STEM).odb)

$(UNPOLICED_VIEWS)/sav_%.lib: $(UNPOLICED_STAMPS)/views.stamp
	$(call backend_run,$(VIEWS_SCRIPT),$@,17_unpoliced_views_$*,$(THREADS),BUILD_DIR=$(UNPOLICED_DIR) VIEW_CORNER=$* VIEW_SOURCE=$(UNPOLICED_DIR)/$(UNPOLICED_STEM).odb)

$(UNPOLICED_VIEWS)/sav_typ.lib:  $(UNPOLICED_VIEWS)/sav_slow.lib
$(UNPOLICED_VIEWS)/sav_fast.lib: $(UNPOLICED_VIEWS)/sav_typ.lib

$(UNPOLICED_VIEWS)/sav.gds: $(UNPOLICED_DIR)/$(UNPOLICED_STEM).gds
	@mkdir -p $(UNPOLICED_VIEWS)
	cp -f $< $@

# ----------------------------------------------------------------------------
# Layout picture of the ECO, its new cells drawn as bright boxes
# ----------------------------------------------------------------------------

UNPOLICED_IMAGE = runs/sav_unpoliced_layout.png

.PHONY: unpoliced-image
unpoliced-image: $(UNPOLICED_IMAGE)

$(UNPOLICED_IMAGE): $(UNPOLICED_DIR)/$(UNPOLICED_STEM).gds $(IMAGE_SCRIPT)
	@mkdir -p $(UNPOLICED_LOGS)
	$(KLAYOUT) -zz -r $(IMAGE_SCRIPT) -rd gds_file=$(UNPOLICED_DIR)/$(UNPOLICED_STEM).gds \
	    -rd tech_file=$(KLAYOUT_TECH) -rd layer_file=$(KLAYOUT_LAYERS) -rd image_file=$@ -rd width=800 \
	    -rd highlight='^u_pipeline\.u_policer\.unpoliced_' > $(UNPOLICED_LOGS)/image.log 2>&1 \
	    || (tail -n 20 $(UNPOLICED_LOGS)/image.log; exit 1)
