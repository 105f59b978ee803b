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
            LAYOUT_VT=$(PRIMARY_VT)

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-report slice-abstract slice-early slice-clean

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
$(SLICE_DIR)/1_floorplan.odb: $(SLICE_NETLIST) flow/slice/floorplan.tcl $(SLICE_COMMON)
	@mkdir -p $(SLICE_DIR)
	$(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/1_floorplan.log flow/slice/floorplan.tcl

$(SLICE_DIR)/hda_slice.lef: $(SLICE_DIR)/2_pdn.odb

$(SLICE_DIR)/2_pdn.odb: $(SLICE_DIR)/1_floorplan.odb flow/slice/pdn.tcl $(SLICE_COMMON)
	$(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/2_pdn.log flow/slice/pdn.tcl

$(SLICE_DIR)/3_scan.odb: $(SLICE_DIR)/2_pdn.odb flow/slice/scan_swap.tcl $(SLICE_COMMON)
	$(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/3_scan.log flow/slice/scan_swap.tcl

$(SLICE_DIR)/4_global.odb: $(SLICE_DIR)/3_scan.odb flow/slice/global_place.tcl $(SLICE_COMMON)
	$(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/4_global.log flow/slice/global_place.tcl

$(SLICE_DIR)/5_stitch.odb: $(SLICE_DIR)/4_global.odb flow/slice/scan_stitch.tcl $(SLICE_COMMON)
	$(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/5_stitch.log flow/slice/scan_stitch.tcl

$(SLICE_DIR)/6_place.odb: $(SLICE_DIR)/5_stitch.odb flow/slice/place.tcl $(SLICE_COMMON)
	$(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/6_place.log flow/slice/place.tcl

$(SLICE_DIR)/reports/6_place.summary.rpt: $(SLICE_DIR)/6_place.odb flow/slice/report.tcl
	$(slice_env) $(PNR_RUN) -log $(SLICE_DIR)/6_report.log flow/slice/report.tcl

slice-floorplan: $(SLICE_DIR)/1_floorplan.odb
slice-pdn:       $(SLICE_DIR)/2_pdn.odb
slice-scan:      $(SLICE_DIR)/3_scan.odb
slice-place:     $(SLICE_DIR)/6_place.odb
slice-report:    $(SLICE_DIR)/reports/6_place.summary.rpt
slice-abstract:  $(SLICE_DIR)/hda_slice.lef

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
$(SLICE_DIR)/hda_slice.png: $(SLICE_DIR)/6_place.def
	$(slice_env) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/slice/picture.tcl > $(SLICE_DIR)/picture.log 2>&1

slice-picture: $(SLICE_DIR)/hda_slice.png
