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

.PHONY: handoff handoff-views handoff-check handoff-check-bad handoff-clean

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

# Netlists, abstract of a top and the static drop per rail, all from one
# session
$(HANDOFF_DIR)/$(1)/reports/ir_VDD.rpt $(HANDOFF_DIR)/$(1)/reports/ir_VSS.rpt \
$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).v $(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).pg.v \
$(HANDOFF_LAYOUT_OUTPUTS_$(1)) &: $(handoff_in_$(1))/final.odb $(handoff_in_$(1))/final.spef \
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
HANDOFF_LAYOUT_OUTPUTS_$(1)  = $(HANDOFF_DIR)/$(1)/hda_top.lef
HANDOFF_LAYOUT_SETTINGS_$(1) = HANDOFF_ABSTRACT=$(HANDOFF_DIR)/$(1)/hda_top.lef \
                               HANDOFF_BLOCK_POWER="hda_slice $(HANDOFF_DIR)/slice/reports/ir_VDD.rpt" \
                               HANDOFF_TOP_SETTINGS=flow/top/settings.tcl \
                               HANDOFF_VSRC_VDD=$(HANDOFF_TOP_IN)/$(1)/VDD.vsrc \
                               HANDOFF_VSRC_VSS=$(HANDOFF_TOP_IN)/$(1)/VSS.vsrc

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

# ----------------------------------------------------------------------------
# Checks of the views as integration reads them
# ----------------------------------------------------------------------------
# Each check prints a verdict line, which is required as well as the exit
# code, because a crash can end a session before its verdict.
HANDOFF_CHECK_DIR  = $(HANDOFF_DIR)/checks
HANDOFF_BAD_DIR    = $(HANDOFF_DIR)/bad
HANDOFF_CHECK_LOGS = $(HANDOFF_CHECK_DIR)

handoff_clocks_slice = clk 640
handoff_clocks_a0    = clk 640 s_axil_aclk 1280
handoff_clocks_b0    = $(handoff_clocks_a0)

handoff_blocks_slice =
handoff_blocks_a0    = --block hda_slice=$(HANDOFF_DIR)/slice/hda_slice.gds
handoff_blocks_b0    = $(handoff_blocks_a0)

# $(1) verdict title, $(2) log, $(3) command
define handoff_verdict
$(3) > $(2) 2>&1; \
status=$$?; \
grep -E '^(FAIL|$(1))' $(2); \
if [ $$status -ne 0 ] || ! grep -qx '$(1): PASS' $(2); then \
  grep -qx '$(1): FAIL' $(2) || echo "$(1): FAIL (exit $$status and no verdict, see $(2))"; \
  failed=1; \
fi;
endef

# $(1) level, $(2) abstract, $(3) netlist, $(4) netlist with supplies
handoff_pins = $(call handoff_verdict,pins $(1),$(HANDOFF_CHECK_LOGS)/pins_$(1).log,\
  python3 $(HANDOFF_SCRIPTS)/check_pins.py --level $(1) --cell $(handoff_cell_$(1)) \
    --lef $(2) --netlist $(3) --pg-netlist $(4))

# $(1) level, $(2) GDS
handoff_gds = $(call handoff_verdict,gds $(1),$(HANDOFF_CHECK_LOGS)/gds_$(1).log,\
  $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py --level $(1) --gds $(2) --top $(handoff_cell_$(1)) \
    --library-gds $(KIT_GDS) $(handoff_blocks_$(1)) --allow-empty 'fake.*')

# $(1) level, $(2) corner, $(3) abstract, $(4) timing view
handoff_views = $(call handoff_verdict,views $(1) $(2),$(HANDOFF_CHECK_LOGS)/views_$(1)_$(2).log,\
  CHECK_LEVEL=$(1) CHECK_CELL=$(handoff_cell_$(1)) CHECK_CORNER=$(2) CHECK_OUT=$(HANDOFF_CHECK_LOGS)/$(1) \
  CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEF=$(strip $(3)) CHECK_LIB=$(strip $(4)) CHECK_CLOCKS="$(handoff_clocks_$(1))" \
    timeout $(HANDOFF_LIMIT) $(PNR_RUN) $(HANDOFF_SCRIPTS)/check_views.tcl)

handoff_level_checks = \
  $(call handoff_pins,$(1),$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).lef,\
    $(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).v,$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).pg.v) \
  $(call handoff_gds,$(1),$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).gds) \
  $(foreach c,$(HANDOFF_CORNERS),$(call handoff_views,$(1),$(c),$(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1)).lef,\
    $(HANDOFF_DIR)/$(1)/$(handoff_cell_$(1))_$(c).lib))

handoff-check handoff-check-bad: THREADS = 1

handoff-check: $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(l)/MANIFEST.json)
	@mkdir -p $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF_CHECK_LOGS)/$(l))
	@failed=0; \
	$(foreach l,$(HANDOFF_LEVELS),$(call handoff_level_checks,$(l))) \
	if [ $$failed -ne 0 ]; then echo "handoff check: FAIL"; exit 1; fi; \
	echo "handoff check: PASS"

# Each check must reject its bad input, with the fault named:
#   pins   A0's abstract with rq_tvalid turned into an input
#   gds    A0's GDS with one of the top's via cells merged into the slice's
#          cell of the same name, and with two structures of that name; the
#          case script reports which via it took, since the top's vias
#          follow its routing
#   views  A0's SS view with its clk pin renamed
handoff-check-bad: HANDOFF_CHECK_LOGS = $(HANDOFF_BAD_DIR)/logs

handoff-check-bad: $(HANDOFF_DIR)/a0/MANIFEST.json $(HANDOFF_DIR)/slice/MANIFEST.json
	@mkdir -p $(HANDOFF_BAD_DIR)/a0 $(HANDOFF_CHECK_LOGS)/a0
	awk '/^ *PIN rq_tvalid$$/ { pin = 1 } pin && /DIRECTION OUTPUT/ { sub(/OUTPUT/, "INPUT"); pin = 0 } { print }' \
	  $(HANDOFF_DIR)/a0/hda_top.lef > $(HANDOFF_BAD_DIR)/a0/hda_top.lef
	! cmp -s $(HANDOFF_DIR)/a0/hda_top.lef $(HANDOFF_BAD_DIR)/a0/hda_top.lef
	$(PYTHON_EXE) tests/cases/gds_name_clash.py merge $(HANDOFF_DIR)/a0/hda_top.gds $(HANDOFF_BAD_DIR)/a0/merge.gds hda_top_ \
	  > $(HANDOFF_BAD_DIR)/a0/merge.txt && cat $(HANDOFF_BAD_DIR)/a0/merge.txt
	$(PYTHON_EXE) tests/cases/gds_name_clash.py duplicate $(HANDOFF_DIR)/a0/hda_top.gds $(HANDOFF_BAD_DIR)/a0/duplicate.gds hda_top_ \
	  > $(HANDOFF_BAD_DIR)/a0/duplicate.txt && cat $(HANDOFF_BAD_DIR)/a0/duplicate.txt
	sed 's/pin("clk")/pin("clk_moved")/' $(HANDOFF_DIR)/a0/hda_top_SS.lib > $(HANDOFF_BAD_DIR)/a0/hda_top_SS.lib
	! cmp -s $(HANDOFF_DIR)/a0/hda_top_SS.lib $(HANDOFF_BAD_DIR)/a0/hda_top_SS.lib
	@merged=$$(sed -n 's/.* now named \([^ ]*\) (merge)$$/\1/p' $(HANDOFF_BAD_DIR)/a0/merge.txt); \
	duplicated=$$(sed -n 's/.* now named \([^ ]*\) (duplicate)$$/\1/p' $(HANDOFF_BAD_DIR)/a0/duplicate.txt); \
	[ -n "$$merged" ] && [ -n "$$duplicated" ] || { echo "the bad GDS cases named no via"; exit 1; }; \
	failed=0; \
	$(call handoff_pins,a0,$(HANDOFF_BAD_DIR)/a0/hda_top.lef,$(HANDOFF_DIR)/a0/hda_top.v,$(HANDOFF_DIR)/a0/hda_top.pg.v) \
	[ $$failed -eq 1 ] && grep -q '^FAIL  pins a0: signal pin rq_tvalid is INPUT in the abstract and output in the netlist' \
	  $(HANDOFF_CHECK_LOGS)/pins_a0.log || exit 1; \
	failed=0; \
	$(call handoff_gds,a0,$(HANDOFF_BAD_DIR)/a0/merge.gds) \
	[ $$failed -eq 1 ] && grep -qx "FAIL  gds a0: the top's cell $$merged takes the name of a cell of hda_slice" \
	  $(HANDOFF_CHECK_LOGS)/gds_a0.log || exit 1; \
	failed=0; \
	$(call handoff_gds,a0,$(HANDOFF_BAD_DIR)/a0/duplicate.gds) \
	[ $$failed -eq 1 ] && grep -qx "FAIL  gds a0: two structures are named $$duplicated" \
	  $(HANDOFF_CHECK_LOGS)/gds_a0.log || exit 1; \
	failed=0; \
	$(call handoff_views,a0,SS,$(HANDOFF_DIR)/a0/hda_top.lef,$(HANDOFF_BAD_DIR)/a0/hda_top_SS.lib) \
	[ $$failed -eq 1 ] && grep -q '^FAIL  views a0 SS: pin clk of the abstract is missing from the timing view' \
	  $(HANDOFF_CHECK_LOGS)/views_a0_SS.log || exit 1; \
	echo "handoff check on bad inputs: every check failed as it must"

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views || exit 1; \
	echo "hand-off views in $(HANDOFF_DIR) after $$(( $$(date +%s) - start )) s"

handoff-clean:
	rm -rf $(HANDOFF_DIR)
