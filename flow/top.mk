# ============================================================================
# top.mk
# Top level, revisions A0 and B0: floorplan to placement
# ============================================================================

# Included by the root Makefile after tools/tools.mk. Every stage runs from the
# saved database of the one before, in build/flow/top/a0 or build/flow/top/b0.

TOP_DIR        = build/flow/top
TOP_NETLIST   ?= build/flow/synth/hda_top/hda_top.v
TOP_SDC       ?= constraints/hda_top.func.sdc
TOP_SLICE_LEF ?= build/flow/slice/hda_slice.lef
TOP_SLICE_LIB ?=
TOP_FLOW       = $(wildcard flow/top/*.tcl)
TOP_REVISIONS  = a0 b0

# Settings read by the layout scripts
export TOP_NETLIST
export TOP_SDC
export SLICE_LEF = $(TOP_SLICE_LEF)
export SLICE_LIB = $(TOP_SLICE_LIB)
export TOP_PRIMARY_VT = $(PRIMARY_VT)

# Each recipe sets the revision and the results folder from the target's path.
top_env = REVISION=$(notdir $(@D)) TOP_RESULTS=$(@D) THREADS=$(THREADS)

.PHONY: top-floorplan top-pdn top-pins top-place top-sources top-pictures top-check top-clean
.PHONY: $(foreach r,$(TOP_REVISIONS),top-$(r)-floorplan top-$(r)-place)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(TOP_DIR)/%/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_FLOW)
	@mkdir -p $(@D)
	$(top_env) $(PNR_RUN) -log $(@D)/1_floorplan.log flow/top/floorplan.tcl

$(TOP_DIR)/%/2_pdn.odb: $(TOP_DIR)/%/1_floorplan.odb
	$(top_env) $(PNR_RUN) -log $(@D)/2_pdn.log flow/top/pdn.tcl

$(TOP_DIR)/%/3_pins.odb: $(TOP_DIR)/%/2_pdn.odb
	$(top_env) $(PNR_RUN) -log $(@D)/3_pins.log flow/top/pins.tcl

$(TOP_DIR)/%/4_place.odb: $(TOP_DIR)/%/3_pins.odb
	$(top_env) $(PNR_RUN) -log $(@D)/4_place.log flow/top/place.tcl

$(TOP_DIR)/%/power_sources.toml: $(TOP_DIR)/%/2_pdn.odb
	$(top_env) $(PNR_RUN) -log $(@D)/power_sources.log flow/top/sources.tcl

$(TOP_DIR)/%/1_floorplan.def: $(TOP_DIR)/%/1_floorplan.odb ;
$(TOP_DIR)/%/3_pins.def: $(TOP_DIR)/%/3_pins.odb ;
$(TOP_DIR)/%/4_place.def: $(TOP_DIR)/%/4_place.odb ;

top-floorplan: $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/1_floorplan.odb)
top-pdn:       $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/2_pdn.odb)
top-pins:      $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/3_pins.odb)
top-place:     $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/4_place.odb)
top-sources:   $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/power_sources.toml)

$(foreach r,$(TOP_REVISIONS),top-$(r)-floorplan): top-%-floorplan: $(TOP_DIR)/%/3_pins.odb
$(foreach r,$(TOP_REVISIONS),top-$(r)-place): top-%-place: $(TOP_DIR)/%/4_place.odb

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(TOP_DIR)/hda_top_%.png: $(TOP_DIR)/%/4_place.def
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/picture.tcl > $(TOP_DIR)/$*/picture.log 2>&1

top-pictures: $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/hda_top_$(r).png)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# Held against the placed layout of each revision, and its utilization
# against the layout at the start of placement.
top-check: $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/4_place.def)
	@for r in $(TOP_REVISIONS); do \
	  CHECK_LEVEL=top_$$r CHECK_DEF=$(TOP_DIR)/$$r/4_place.def CHECK_START_DEF=$(TOP_DIR)/$$r/3_pins.def \
	    openroad -exit -no_splash flow/check_floorplan.tcl > $(TOP_DIR)/$$r/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|note|floorplan)' $(TOP_DIR)/$$r/check_floorplan.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

top-clean:
	rm -rf $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)) $(TOP_DIR)/hda_top_*.png
