# ============================================================================
# checks.mk
# Own checks of SLVT share, power, flat timing and clock tree
# ============================================================================

# Included by the root Makefile after flow/slice.mk and flow/top.mk. No check
# builds a layout: each runs on what stands in build/ and fails where an
# input is missing.

CHECKS_DIR      = build/checks_layout

# A session that has not ended by then is stopped and fails
CHECKS_LIMIT   ?= 900

CHECK_SRAMS     = $(sort $(SLICE_MACROS) $(TOP_MACROS))
CHECK_SRAM_LEFS = $(foreach m,$(CHECK_SRAMS),$(KIT_LEF_DIR)/$(m).lef)
CHECK_SRAM_LIBS = $(foreach m,$(CHECK_SRAMS),$(KIT_LIB_DIR)/$(m).lib)

.PHONY: slvt-share slvt-share-bad power-budget power-budget-bad
.PHONY: flat-timing flat-timing-bad flat-timing-placed flat-placed-views
.PHONY: clock-tree clock-tree-bad

# ----------------------------------------------------------------------------
# SLVT share and utilization
# ----------------------------------------------------------------------------
# The start DEF is the slice at the start of placement, which the plan's
# utilization refers to. Routed levels: final.def in the same folders.
SLVT_SLICE_DEF       ?= build/flow/slice/final.def
SLVT_SLICE_START_DEF ?= build/flow/slice/3_scan.def
SLVT_TOP_A0_DEF      ?= build/flow/top/a0/final.def
SLVT_TOP_B0_DEF      ?= build/flow/top/b0/final.def
SLVT_SLICE_LEF       ?= build/flow/slice/hda_slice.lef

slvt_env = SLVT_SLICE_CELL=hda_slice \
           SLVT_SLICE_DEF=$(SLVT_CHECKED_DEF) \
           SLVT_SLICE_START_DEF=$(SLVT_SLICE_START_DEF) \
           SLVT_TOP_DEFS="a0 $(SLVT_TOP_A0_DEF) b0 $(SLVT_TOP_B0_DEF)" \
           SLVT_SLICE_LEF=$(SLVT_SLICE_LEF) \
           SLVT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(CHECK_SRAM_LEFS)"

SLVT_CHECKED_DEF = $(SLVT_SLICE_DEF)
slvt_log         = $(CHECKS_DIR)/slvt_share.log

# A crash can end the session before its verdict, so the verdict line is
# required as well as the exit code.
define slvt_session
$(slvt_env) timeout $(CHECKS_LIMIT) openroad -exit -no_splash checks/layout/slvt_share.tcl > $(slvt_log) 2>&1; \
status=$$?; \
grep -E '^(ok|FAIL|note|slvt share:)' $(slvt_log); \
if [ $$status -ne 0 ] || ! grep -qx 'slvt share: PASS' $(slvt_log); then \
  grep -q '^slvt share: FAIL' $(slvt_log) || echo "slvt share: FAIL (exit $$status and no verdict, see $(slvt_log))"; \
  exit 1; \
fi
endef

slvt-share:
	@mkdir -p $(CHECKS_DIR)
	@$(slvt_session)

# The check must reject a slice with half its RVT cells turned SLVT
slvt-share-bad: SLVT_CHECKED_DEF = $(CHECKS_DIR)/slvt_swap.def
slvt-share-bad: slvt_log         = $(CHECKS_DIR)/slvt_share_bad.log

slvt-share-bad:
	@mkdir -p $(CHECKS_DIR)
	tclsh tests/cases/slvt_swap.tcl $(SLVT_SLICE_DEF) $(CHECKS_DIR)/slvt_swap.def
	@( $(slvt_session) ); \
	[ $$? -ne 0 ] && grep -q '^FAIL  slice ' $(slvt_log)

# ----------------------------------------------------------------------------
# Power against the plan's budget
# ----------------------------------------------------------------------------
# Figures from the sign-off runs of each level, in their default folders
POWER_SLICE_REPORT  ?= build/signoff/hda_slice/report.json
POWER_TOP_A0_REPORT ?= build/signoff/hda_top_a0/report.json
POWER_TOP_B0_REPORT ?= build/signoff/hda_top_b0/report.json

power-budget:
	@timeout $(CHECKS_LIMIT) python3 checks/power/power_budget.py $(POWER_SLICE_REPORT) \
	  a0=$(POWER_TOP_A0_REPORT) b0=$(POWER_TOP_B0_REPORT)

# The check must fail on a B0 report whose power figure is missing, and on a
# slice instance table that lacks one of the SRAMs
power-budget-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 checks/power/power_budget.py tests/cases/power_slice/report.json \
	  a0=tests/cases/power_top/report.json b0=tests/cases/power_top_missing/report.json > $(CHECKS_DIR)/power_budget_bad.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_DIR)/power_budget_bad.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL  .*power_top_missing/report.json: the figure power_mw is missing' $(CHECKS_DIR)/power_budget_bad.log
	@python3 checks/power/power_budget.py tests/cases/power_slice_short/report.json \
	  a0=tests/cases/power_top/report.json > $(CHECKS_DIR)/power_budget_short.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_DIR)/power_budget_short.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL  .*power_slice_short/power/instances.tsv has no instance of fakeregfile_32x46' $(CHECKS_DIR)/power_budget_short.log

# ----------------------------------------------------------------------------
# Flat timing of the top with the slices as logic
# ----------------------------------------------------------------------------
# Paths may name $(revision), $(mode) and $(corner), which each session sets.
FLAT_REVISIONS     ?= a0 b0
FLAT_MODES         ?= func shift
FLAT_CORNERS       ?= SS FF
FLAT_SLICES        ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_SRAMS         ?= fakeram* fakeregfile*
FLAT_PATHS         ?= 5
FLAT_CLOCKS        ?= propagated
FLAT_SDC           ?= constraints/hda_top.$(mode).sdc
FLAT_SLICE_NETLIST ?= build/flow/slice/final.v
FLAT_SLICE_SPEF    ?= build/flow/slice/final.spef
FLAT_TOP_NETLIST   ?= build/flow/top/$(revision)/final.v
FLAT_TOP_SPEF      ?= build/flow/top/$(revision)/final.spef

# Optional: one slice SPEF per instance, and a file of every endpoint's slack
FLAT_SLICE_SPEFS   ?=
FLAT_SLACKS        ?=

FLAT_LIBS_SS = $(LIBS_SLOW) $(CHECK_SRAM_LIBS)
FLAT_LIBS_FF = $(LIBS_FAST) $(CHECK_SRAM_LIBS)

flat_log = $(CHECKS_DIR)/flat_$(revision)_$(mode)_$(corner).log

# One session for each revision, mode and corner, so that only one corner's
# Liberty is ever loaded.
define flat_sessions
failed=0; \
$(foreach revision,$(FLAT_REVISIONS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  FLAT_REVISION=$(revision) FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_SDC=$(FLAT_SDC) \
  FLAT_LIBS="$(FLAT_LIBS_$(corner))" FLAT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(CHECK_SRAM_LEFS)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  FLAT_SLICE_INSTANCES="$(FLAT_SLICES)" FLAT_PATHS=$(FLAT_PATHS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_SRAMS="$(FLAT_SRAMS)" FLAT_SLICE_SPEFS="$(FLAT_SLICE_SPEFS)" FLAT_SLACKS=$(FLAT_SLACKS) \
  timeout $(CHECKS_LIMIT) $(PNR_RUN) checks/timing/flat_timing.tcl > $(flat_log) 2>&1; \
  status=$$?; \
  grep -E '^(flat timing|FAIL)' $(flat_log); \
  if [ $$status -ne 0 ] || ! grep -qx 'flat timing $(revision) $(mode) $(corner): PASS' $(flat_log); then \
    grep -q '^flat timing $(revision) $(mode) $(corner): FAIL' $(flat_log) || \
      echo "flat timing $(revision) $(mode) $(corner): FAIL (exit $$status and no verdict, see $(flat_log))"; \
    failed=1; \
  fi; \
))) \
if [ $$failed -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; \
echo "flat timing: PASS"
endef

flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@$(flat_sessions)

# ----------------------------------------------------------------------------
# Flat timing of the placed levels
# ----------------------------------------------------------------------------
# Until the levels are routed, the sessions run on netlists and estimated
# parasitics written from the placed databases. These have no clock tree, so
# their clocks are ideal.
PLACED_DIR       = $(CHECKS_DIR)/placed
PLACED_SLICE_ODB = build/flow/slice/6_place.odb
PLACED_TOP_ODB   = build/flow/top/$(revision)/4_place.odb

placed_view = VIEW_ODB=$(1) VIEW_NETLIST=$(PLACED_DIR)/$(2).v VIEW_SPEF=$(PLACED_DIR)/$(2).spef \
  VIEW_LIBS="$(LIBS_SLOW) $(CHECK_SRAM_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  timeout $(CHECKS_LIMIT) $(PNR_RUN) checks/timing/placed_views.tcl > $(PLACED_DIR)/$(2).log 2>&1 || \
  { tail -20 $(PLACED_DIR)/$(2).log; exit 1; };

flat-placed-views:
	@mkdir -p $(PLACED_DIR)
	@$(call placed_view,$(PLACED_SLICE_ODB),slice) \
	$(foreach revision,$(FLAT_REVISIONS),$(call placed_view,$(PLACED_TOP_ODB),top_$(revision)))

flat-timing-placed flat-timing-bad: FLAT_CLOCKS        = ideal
flat-timing-placed flat-timing-bad: FLAT_SLICE_NETLIST = $(PLACED_DIR)/slice.v
flat-timing-placed flat-timing-bad: FLAT_SLICE_SPEF    = $(PLACED_DIR)/slice.spef
flat-timing-placed flat-timing-bad: FLAT_TOP_NETLIST   = $(PLACED_DIR)/top_$(revision).v
flat-timing-placed flat-timing-bad: FLAT_TOP_SPEF      = $(PLACED_DIR)/top_$(revision).spef

flat-timing-placed: flat_log = $(CHECKS_DIR)/flat_placed_$(revision)_$(mode)_$(corner).log

flat-timing-placed: flat-placed-views
	@$(flat_sessions)

# The check must fail on the placed A0 top in shift mode once slice 0's scan
# outputs are held to 50 ps, and name a path out of slice 0.
flat-timing-bad: FLAT_REVISIONS = a0
flat-timing-bad: FLAT_MODES     = shift
flat-timing-bad: FLAT_CORNERS   = SS
flat-timing-bad: FLAT_SDC       = tests/cases/flat_timing_scan_out.sdc
flat-timing-bad: flat_log       = $(CHECKS_DIR)/flat_bad_$(revision)_$(mode)_$(corner).log

flat-timing-bad: flat-placed-views
	@( $(flat_sessions) ) > $(CHECKS_DIR)/flat_timing_bad.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_DIR)/flat_timing_bad.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL  setup WNS' $(CHECKS_DIR)/flat_timing_bad.log && \
	  grep -Eq 'crossing setup +-[0-9.]+ ps .*\(u_slice0 to top\)' $(CHECKS_DIR)/flat_timing_bad.log

# ----------------------------------------------------------------------------
# Clock insertion delay and spread
# ----------------------------------------------------------------------------
# The slice alone from its clk pin, the top alone with the slice's timing
# view, and the flat view as the flat timing check reads it. One session for
# each level, revision and corner, with one corner's Liberty.
CLOCK_LEVELS           ?= slice top flat
CLOCK_REVISIONS        ?= a0 b0
CLOCK_CORNERS          ?= SS TT FF
CLOCK_SLICES           ?= $(FLAT_SLICES)
CLOCK_SPEF_SLICES      ?= $(CLOCK_SLICES)
CLOCK_SRAMS            ?= $(FLAT_SRAMS)
CLOCK_SLICE_NETLIST    ?= build/flow/slice/final.v
CLOCK_SLICE_SPEF       ?= build/flow/slice/final.spef
CLOCK_SLICE_LEF        ?= build/flow/slice/hda_slice.lef
CLOCK_SLICE_VIEW       ?= build/flow/slice/hda_slice_$(corner).lib
CLOCK_TOP_NETLIST      ?= build/flow/top/$(revision)/final.v
CLOCK_TOP_SPEF         ?= build/flow/top/$(revision)/final.spef

# Clock budgets, judged at one corner only
CLOCK_BUDGET_CORNER    ?= SS
CLOCK_SLICE_MEAN_MAX   ?= 200
CLOCK_SLICE_SPREAD_MAX ?= 30
CLOCK_PORT_MEAN_MAX    ?= 400

clock_log = $(CHECKS_DIR)/clock_$(level)_$(revision)_$(corner).log
clock_sdc = constraints/hda_$(if $(filter slice,$(level)),slice,top).func.sdc

define clock_session
  CLOCK_LEVEL=$(level) CLOCK_REVISION=$(revision) CLOCK_CORNER=$(corner) CLOCK_SDC=$(clock_sdc) \
  CLOCK_LIBS="$(call vt_libs,$(corner)) $(CHECK_SRAM_LIBS)" CLOCK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(CHECK_SRAM_LEFS)" \
  CLOCK_SLICE_NETLIST=$(CLOCK_SLICE_NETLIST) CLOCK_SLICE_SPEF=$(CLOCK_SLICE_SPEF) \
  CLOCK_SLICE_LEF=$(CLOCK_SLICE_LEF) CLOCK_SLICE_VIEW=$(CLOCK_SLICE_VIEW) \
  CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) \
  CLOCK_SLICES="$(CLOCK_SLICES)" CLOCK_SPEF_SLICES="$(CLOCK_SPEF_SLICES)" CLOCK_SRAMS="$(CLOCK_SRAMS)" \
  CLOCK_BUDGET_CORNER=$(CLOCK_BUDGET_CORNER) CLOCK_SLICE_MEAN_MAX=$(CLOCK_SLICE_MEAN_MAX) \
  CLOCK_SLICE_SPREAD_MAX=$(CLOCK_SLICE_SPREAD_MAX) CLOCK_PORT_MEAN_MAX=$(CLOCK_PORT_MEAN_MAX) \
  timeout $(CHECKS_LIMIT) $(PNR_RUN) checks/timing/clock_tree.tcl > $(clock_log) 2>&1; \
  status=$$?; \
  grep -E '^(clock tree|FAIL|ok )' $(clock_log) | grep -Ev '^clock tree .*(unannotated drivers|in a clock network) '; \
  if [ $$status -ne 0 ] || ! grep -qx 'clock tree $(if $(filter slice,$(level)),slice,$(level) $(revision)) $(corner): PASS' $(clock_log); then \
    grep -q '^clock tree .*: FAIL' $(clock_log) || \
      echo "clock tree $(level) $(revision) $(corner): FAIL (exit $$status and no verdict, see $(clock_log))"; \
    failed=1; \
  fi;
endef

define clock_sessions
failed=0; \
printf 'clock tree %-9s %-3s %-9s %-34s %6s %8s %8s %8s %8s\n' level '' clock group sinks min mean max spread; \
$(foreach level,$(CLOCK_LEVELS),$(foreach revision,$(if $(filter slice,$(level)),slice,$(CLOCK_REVISIONS)),\
  $(foreach corner,$(CLOCK_CORNERS),$(clock_session)))) \
if [ $$failed -ne 0 ]; then echo "clock tree: FAIL"; exit 1; fi; \
echo "clock tree: PASS"
endef

clock-tree:
	@mkdir -p $(CHECKS_DIR)
	@$(clock_sessions)

# The check must fail on the flat A0 view with no parasitics under u_slice2,
# and on a slice whose SRAM group matches no master.
clock-tree-bad:
	@mkdir -p $(CHECKS_DIR)
	@( $(MAKE) --no-print-directory clock-tree CLOCK_LEVELS=flat CLOCK_REVISIONS=a0 CLOCK_CORNERS=SS \
	    CLOCK_SPEF_SLICES="u_slice0 u_slice1 u_slice3" CHECKS_DIR=$(CHECKS_DIR)/bad_spef ) > $(CHECKS_DIR)/clock_tree_bad_spef.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_DIR)/clock_tree_bad_spef.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL  [0-9]* clock drivers have no parasitics, such as u_slice2/' $(CHECKS_DIR)/clock_tree_bad_spef.log && \
	  grep -qx 'clock tree: FAIL' $(CHECKS_DIR)/clock_tree_bad_spef.log
	@( $(MAKE) --no-print-directory clock-tree CLOCK_LEVELS=slice CLOCK_CORNERS=SS \
	    CLOCK_SRAMS=fakeram9_none CHECKS_DIR=$(CHECKS_DIR)/bad_group ) > $(CHECKS_DIR)/clock_tree_bad_group.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_DIR)/clock_tree_bad_group.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL  the group SRAM clock pins of clk is empty' $(CHECKS_DIR)/clock_tree_bad_group.log && \
	  grep -qx 'clock tree: FAIL' $(CHECKS_DIR)/clock_tree_bad_group.log

include checks/revisions/revisions.mk
include checks/timing/coupled.mk
