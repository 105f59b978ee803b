# ============================================================================
# slice.mk
# Slice partition: synthesis, floorplan and placement
# ============================================================================

# Included by the root Makefile after tools/tools.mk.

SLICE_WINDOW    ?= 16
SLICE_SYNTH_DIR  = build/flow/synth/hda_slice
SLICE_DIR        = build/flow/slice
SLICE_NETLIST    = $(SLICE_SYNTH_DIR)/hda_slice.v

SLICE_RTL        = $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/slice/*.v))
SLICE_MACROS     = fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46
SLICE_MACRO_LIBS = $(foreach m,$(SLICE_MACROS),$(KIT_LIB_DIR)/$(m).lib)
SLICE_MACRO_LEFS = $(foreach m,$(SLICE_MACROS),$(KIT_LEF_DIR)/$(m).lef)

SLICE_SDC        = constraints/hda_slice.func.sdc
SLICE_COMMON     = $(wildcard flow/common/*.tcl)

# Settings read by the layout scripts
slice_env = PLATFORM_DIR=$(PLATFORM_DIR) \
            LAYOUT_DIR=$(SLICE_DIR) \
            LAYOUT_NETLIST=$(SLICE_NETLIST) \
            LAYOUT_SDC=$(SLICE_SDC) \
            LAYOUT_LIBS="$(LIBS_SLOW) $(SLICE_MACRO_LIBS)" \
            LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS)" \
            LAYOUT_VT=$(PRIMARY_VT) \
            LAYOUT_HOOKS=$(PNR_HOOKS)

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-cts slice-route slice-final
.PHONY: slice-report slice-abstract slice-views slice-gds slice-early slice-clean slice-picture

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
STAMP_FILES_slice_synth    = $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT)
STAMP_SETTINGS_slice_synth = $(SLICE_WINDOW) $(LIBS_SLOW) $(SLICE_MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_FIGURES)

$(SLICE_NETLIST): $(STAMP_DIR)/slice_synth.md5
	@mkdir -p $(SLICE_SYNTH_DIR)
	SYNTH_TOP=hda_slice \
	SYNTH_FILES="$(SLICE_RTL)" \
	SYNTH_PARAMETERS="WINDOW=$(SLICE_WINDOW)" \
	SYNTH_LIBS="$(LIBS_SLOW)" \
	SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
	SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(SLICE_SYNTH_DIR) \
	$(SYNTH_RUN) > $(SLICE_SYNTH_DIR).log 2>&1 || (tail -30 $(SLICE_SYNTH_DIR).log; exit 1)

slice-synth: $(SLICE_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages, each from the saved database of the one before
# ----------------------------------------------------------------------------
# A stage is redone when the content of its script, the shared procedures,
# its settings or the database before it changes. Results also follow the
# thread count, which stays at the default of tools.mk for every run.
LAYOUT_COMMON = flow/common/libraries.tcl flow/common/stage.tcl

# Stages from the clock tree on repair hold at the fast corner too
slice_env_corners = $(slice_env) LAYOUT_LIBS_FAST="$(LIBS_FAST) $(SLICE_MACRO_LIBS)"

# $(1) stage, $(2) script, $(3) input, $(4) settings, $(5) other procedures
define slice_stage
STAMP_FILES_slice_$(1)    = flow/slice/$(2).tcl $(LAYOUT_COMMON) $(5) $(3)
STAMP_SETTINGS_slice_$(1) = $$($(4))
$(STAMP_DIR)/slice_$(1).md5: $(3)
$(SLICE_DIR)/$(1).odb: $(STAMP_DIR)/slice_$(1).md5
	@mkdir -p $(SLICE_DIR)
	$$($(4)) $(PNR_RUN) -log $(SLICE_DIR)/$(1).log flow/slice/$(2).tcl
$(SLICE_DIR)/$(1).def $(SLICE_DIR)/$(1).v: $(SLICE_DIR)/$(1).odb ;
endef

$(eval $(call slice_stage,1_floorplan,floorplan,$(SLICE_NETLIST),slice_env))
$(eval $(call slice_stage,2_pdn,pdn,$(SLICE_DIR)/1_floorplan.odb,slice_env))
$(eval $(call slice_stage,3_scan,scan_swap,$(SLICE_DIR)/2_pdn.odb,slice_env,flow/common/scan.tcl))
$(eval $(call slice_stage,4_global,global_place,$(SLICE_DIR)/3_scan.odb,slice_env))
$(eval $(call slice_stage,5_stitch,scan_stitch,$(SLICE_DIR)/4_global.odb,slice_env,flow/common/scan.tcl))
$(eval $(call slice_stage,6_place,place,$(SLICE_DIR)/5_stitch.odb,slice_env))
$(eval $(call slice_stage,7_cts,cts,$(SLICE_DIR)/6_place.odb,slice_env_corners,flow/common/clock.tcl))
$(eval $(call slice_stage,8_groute,global_route,$(SLICE_DIR)/7_cts.odb,slice_env_corners))
$(eval $(call slice_stage,9_route,detail_route,$(SLICE_DIR)/8_groute.odb,slice_env_corners))
$(eval $(call slice_stage,10_eco,eco,$(SLICE_DIR)/9_route.odb,slice_env_corners))
$(eval $(call slice_stage,final,final,$(SLICE_DIR)/10_eco.odb,slice_env_corners))

$(SLICE_DIR)/final.spef: $(SLICE_DIR)/final.odb ;

$(SLICE_DIR)/reports/6_place.summary.rpt: $(SLICE_DIR)/6_place.odb flow/slice/report.tcl
	$(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/6_report.log flow/slice/report.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One session a corner, each with that corner's libraries alone
SLICE_VIEW_CORNERS = SS TT FF

$(SLICE_DIR)/hda_slice_%.lib: $(SLICE_DIR)/final.odb flow/slice/views.tcl $(SLICE_SDC)
	$(slice_env) LAYOUT_LIBS="$(call vt_libs,$*) $(SLICE_MACRO_LIBS)" \
	  VIEW_CORNER=$* VIEW_ABSTRACT_CORNER=$(CORNER_SLOW) \
	  $(PNR_RUN) -log $(SLICE_DIR)/views_$*.log flow/slice/views.tcl

$(SLICE_DIR)/hda_slice.lef: $(SLICE_DIR)/hda_slice_$(CORNER_SLOW).lib ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The layer file lists the LEFs relative to the DEF's folder, so it is
# written there.
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(SLICE_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SLICE_MACRO_LEFS) --reference-dir $(SLICE_DIR) \
	  > $(SLICE_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hda_slice -rd in_def=$< \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(SLICE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(SLICE_DIR)/gds.log 2>&1 || (tail -20 $(SLICE_DIR)/gds.log; exit 1)

slice-floorplan: $(SLICE_DIR)/1_floorplan.odb
slice-pdn:       $(SLICE_DIR)/2_pdn.odb
slice-scan:      $(SLICE_DIR)/3_scan.odb
slice-place:     $(SLICE_DIR)/6_place.odb
slice-cts:       $(SLICE_DIR)/7_cts.odb
slice-route:     $(SLICE_DIR)/9_route.odb
slice-final:     $(SLICE_DIR)/final.odb
slice-report:    $(SLICE_DIR)/reports/6_place.summary.rpt
slice-abstract:  $(SLICE_DIR)/hda_slice.lef
slice-views:     $(foreach c,$(SLICE_VIEW_CORNERS),$(SLICE_DIR)/hda_slice_$(c).lib)
slice-gds:       $(SLICE_DIR)/final.gds

# ----------------------------------------------------------------------------
# Early sign-off on the placed slice
# ----------------------------------------------------------------------------
slice-early: $(SLICE_DIR)/6_place.def
	signoff run signoff/hda_slice.toml --early $< --out build/flow/signoff_early

$(SLICE_DIR)/6_place.def: $(SLICE_DIR)/6_place.odb

slice-clean:
	rm -rf $(SLICE_SYNTH_DIR) $(SLICE_DIR)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
$(SLICE_DIR)/hda_slice.png: $(SLICE_DIR)/final.def
	$(slice_env) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/slice/picture.tcl > $(SLICE_DIR)/picture.log 2>&1
	convert $@ -colors 128 $@

slice-picture: $(SLICE_DIR)/hda_slice.png
