# ============================================================================
# handoff.mk
# Hand-off views of the slice and both tops
# ============================================================================

# Included by the root Makefile after flow/top.mk.

HANDOFF_DIR       = build/handoff
HANDOFF_LEVELS    = slice a0 b0
HANDOFF_CORNERS   = SS TT FF
HANDOFF_MODES     = func shift
HANDOFF_SCRIPTS   = flow/handoff
HANDOFF_JOBS     ?= 3

# Each session runs on one thread, and at most HANDOFF_JOBS run at once.
$(HANDOFF_DIR)/%: private THREADS = 1

# A session that has not ended by then is stopped and fails
HANDOFF_LIMIT    ?= 900

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed databases are named by their absolute paths, which no flow rule
# matches. A present one is taken as it stands, and only a missing one is
# built by the flow.
HANDOFF_SLICE_IN = $(abspath $(SLICE_DIR))
HANDOFF_TOP_IN   = $(abspath $(TOP_DIR))

$(HANDOFF_SLICE_IN)/%:
	$(MAKE) $(SLICE_DIR)/$*

$(HANDOFF_TOP_IN)/%/VDD.vsrc $(HANDOFF_TOP_IN)/%/VSS.vsrc:
	$(MAKE) $(TOP_DIR)/$*/power_sources.toml

$(HANDOFF_TOP_IN)/%:
	$(MAKE) $(TOP_DIR)/$*

handoff_in_slice = $(HANDOFF_SLICE_IN)
handoff_in_a0    = $(HANDOFF_TOP_IN)/a0
handoff_in_b0    = $(HANDOFF_TOP_IN)/b0

handoff_cell_slice = hda_slice
handoff_cell_a0    = hda_top
handoff_cell_b0    = hda_top

handoff_sdc_slice = constraints/hda_slice.$(1).sdc
handoff_sdc_a0    = constraints/hda_top.$(1).sdc
handoff_sdc_b0    = constraints/hda_top.$(1).sdc

# Liberty of one corner. The tops read the slice's hand-off view of the
# same corner.
handoff_libs_slice = $(call vt_libs,$(1)) $(SLICE_MACRO_LIBS)
handoff_libs_a0    = $(call vt_libs,$(1)) $(TOP_MACRO_LIBS) $(HANDOFF_DIR)/slice/hda_slice_$(1).lib
handoff_libs_b0    = $(handoff_libs_a0)

handoff_limits_slice = signoff/hda_slice.limits.toml
handoff_limits_a0    = signoff/hda_top_a0.limits.toml
handoff_limits_b0    = signoff/hda_top_b0.limits.toml

.PHONY: handoff handoff-views handoff-clean

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# $(1) level
define handoff_level
HANDOFF_VIEWS_$(1) = \
  $(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).gds \
  $(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).v \
  $(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).pg.v \
  $(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).spef \
  $(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).lef \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1))_$(c).lib) \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).$(m).sdc) \
  $(foreach m,$(HANDOFF_MODES),$(foreach c,$(CORNER_SLOW) $(CORNER_FAST),$(HANDOFF_DIR)/$(1)/reports/timing_$(m)_$(c).summary.rpt)) \
  $(HANDOFF_DIR)/$(1)/reports/ir_VDD.rpt

# GDS, already merged by the flow
$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).gds: $(handoff_in_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, so the one SPEF serves every
# corner, and the manifest names it for each.
$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).spef: $(handoff_in_$(1))/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Netlists, abstract of a top and the static drop per rail
$(HANDOFF_DIR)/$(1)/reports/ir_VDD.rpt: $(handoff_in_$(1))/final.odb $(handoff_in_$(1))/final.spef \
    $(HANDOFF_SCRIPTS)/layout.tcl $(call handoff_sdc_$(1),func) $(call handoff_libs_$(1),$(CORNER_SLOW)) \
    $(handoff_limits_$(1)) \
    $(HANDOFF_LAYOUT_INPUTS_$(1))
	@mkdir -p $$(@D)
	HANDOFF_CELL=$(handoff_cell_$(1)) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	HANDOFF_ODB=$(handoff_in_$(1))/final.odb HANDOFF_SPEF=$(handoff_in_$(1))/final.spef \
	HANDOFF_SDC=$(call handoff_sdc_$(1),func) \
	HANDOFF_LIBS="$(call handoff_libs_$(1),$(CORNER_SLOW))" \
	HANDOFF_LIMITS=$(handoff_limits_$(1)) \
	$(HANDOFF_LAYOUT_SETTINGS_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(HANDOFF_LIMIT) $$(PNR_RUN) $(HANDOFF_SCRIPTS)/layout.tcl > $(HANDOFF_DIR)/$(1)/layout.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/$(1)/layout.log; exit 1; }
	@grep -E '^(FAIL|$(1) )' $(HANDOFF_DIR)/$(1)/layout.log

$(HANDOFF_DIR)/$(1)/reports/ir_VSS.rpt $(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).v \
$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).pg.v: $(HANDOFF_DIR)/$(1)/reports/ir_VDD.rpt ;

# Timing reports, one session a mode and corner. The slow corner's session
# also writes the mode's constraints with their port references resolved.
$(HANDOFF_DIR)/$(1)/reports/timing_%.summary.rpt: $(handoff_in_$(1))/final.odb $(handoff_in_$(1))/final.spef \
    $(HANDOFF_SCRIPTS)/timing.tcl $(foreach m,$(HANDOFF_MODES),$(call handoff_sdc_$(1),$(m))) \
    $(foreach c,$(CORNER_SLOW) $(CORNER_FAST),$(call handoff_libs_$(1),$(c)))
	@mkdir -p $$(@D)
	HANDOFF_CELL=$(handoff_cell_$(1)) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	HANDOFF_ODB=$(handoff_in_$(1))/final.odb HANDOFF_SPEF=$(handoff_in_$(1))/final.spef \
	HANDOFF_SDC=$$(call handoff_sdc_$(1),$$(word 1,$$(subst _, ,$$*))) \
	HANDOFF_LIBS="$$(call handoff_libs_$(1),$$(word 2,$$(subst _, ,$$*)))" \
	HANDOFF_SDC_CORNER=$(CORNER_SLOW) \
	  timeout $(HANDOFF_LIMIT) $$(PNR_RUN) $(HANDOFF_SCRIPTS)/timing.tcl > $(HANDOFF_DIR)/$(1)/timing_$$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/$(1)/timing_$$*.log; exit 1; }
	@grep -E '^(FAIL|$(1) )' $(HANDOFF_DIR)/$(1)/timing_$$*.log

$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).%.sdc: $(HANDOFF_DIR)/$(1)/reports/timing_%_$(CORNER_SLOW).summary.rpt ;

$(HANDOFF_DIR)/$(1)/MANIFEST.json: $$(HANDOFF_VIEWS_$(1)) $(HANDOFF_SCRIPTS)/manifest.py
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py --level $(1) --cell $(handoff_cell_$(1)) \
	  --dir $(HANDOFF_DIR)/$(1) --source $(handoff_in_$(1)) --out $$@
endef

# ----------------------------------------------------------------------------
# Slice: its flow's abstract and views stand
# ----------------------------------------------------------------------------
HANDOFF_LAYOUT_SETTINGS_slice = HANDOFF_ABSTRACT= HANDOFF_BLOCK_POWER= HANDOFF_TOP_SETTINGS=

$(HANDOFF_DIR)/slice/hda_slice.lef: $(HANDOFF_SLICE_IN)/hda_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/slice/hda_slice_%.lib: $(HANDOFF_SLICE_IN)/hda_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Tops: abstract and a timing view a corner
# ----------------------------------------------------------------------------
# The slices draw the power that the slice's own hand-off session found.
define handoff_top
HANDOFF_LAYOUT_INPUTS_$(1)   = $(HANDOFF_DIR)/slice/reports/ir_VDD.rpt flow/top/settings.tcl \
                               $(HANDOFF_TOP_IN)/$(1)/VDD.vsrc $(HANDOFF_TOP_IN)/$(1)/VSS.vsrc
HANDOFF_LAYOUT_SETTINGS_$(1) = HANDOFF_ABSTRACT=$(HANDOFF_DIR)/$(1)/hda_top.lef \
                               HANDOFF_BLOCK_POWER="hda_slice $(HANDOFF_DIR)/slice/reports/ir_VDD.rpt" \
                               HANDOFF_TOP_SETTINGS=flow/top/settings.tcl \
                               HANDOFF_VSRC_VDD=$(HANDOFF_TOP_IN)/$(1)/VDD.vsrc \
                               HANDOFF_VSRC_VSS=$(HANDOFF_TOP_IN)/$(1)/VSS.vsrc

$(HANDOFF_DIR)/$(1)/hda_top.lef: $(HANDOFF_DIR)/$(1)/reports/ir_VDD.rpt ;

$(HANDOFF_DIR)/$(1)/hda_top_%.lib: $(HANDOFF_TOP_IN)/$(1)/final.odb $(HANDOFF_TOP_IN)/$(1)/final.spef \
    $(HANDOFF_SCRIPTS)/liberty.tcl constraints/hda_top.func.sdc $(HANDOFF_DIR)/slice/hda_slice_%.lib
	@mkdir -p $$(@D)
	HANDOFF_CELL=hda_top HANDOFF_REVISION=$(1) HANDOFF_CORNER=$$* HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	HANDOFF_ODB=$(HANDOFF_TOP_IN)/$(1)/final.odb HANDOFF_SPEF=$(HANDOFF_TOP_IN)/$(1)/final.spef \
	HANDOFF_SDC=constraints/hda_top.func.sdc \
	HANDOFF_LIBS="$$(call handoff_libs_$(1),$$*)" \
	  timeout $(HANDOFF_LIMIT) $$(PNR_RUN) $(HANDOFF_SCRIPTS)/liberty.tcl > $(HANDOFF_DIR)/$(1)/liberty_$$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/$(1)/liberty_$$*.log; exit 1; }
endef

$(foreach r,$(TOP_REVISIONS),$(eval $(call handoff_top,$(r))))
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(l))))

handoff-views: $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(l)/MANIFEST.json)

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views || exit 1; \
	echo "hand-off views in $(HANDOFF_DIR) after $$(( $$(date +%s) - start )) s"

handoff-clean:
	rm -rf $(HANDOFF_DIR)
