# ============================================================================
# Makefile
# Cofferdam-HDA builds, checks and sign-off
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the digest of its input files and settings
# changes, so a stage is redone when its inputs' content changes, not their
# dates.
STAMP_DIR = build/stamps

$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(@D)
	@{ cat $(STAMP_FILES_$*); echo '$(STAMP_SETTINGS_$*)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

include flow/slice.mk

# ----------------------------------------------------------------------------
# Top-level synthesis, with the slice as a black box
# ----------------------------------------------------------------------------
TOP_SYNTH_DIR   = build/flow/synth/hda_top
TOP_RTL         = $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/top/*.v)) rtl/slice/hda_slice.v
TOP_MACROS      = fakeram7_128x64 fakeregfile_32x46
TOP_MACRO_LIBS  = $(foreach m,$(TOP_MACROS),$(KIT_LIB_DIR)/$(m).lib)
TOP_MACRO_LEFS  = $(foreach m,$(TOP_MACROS),$(KIT_LEF_DIR)/$(m).lef)

STAMP_FILES_top_synth    = $(TOP_RTL) constraints/hda_top.func.sdc $(SYNTH_SCRIPT)
STAMP_SETTINGS_top_synth = $(LIBS_SLOW) $(TOP_MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_FIGURES)

$(TOP_SYNTH_DIR)/hda_top.v: $(STAMP_DIR)/top_synth.md5
	@mkdir -p $(TOP_SYNTH_DIR)
	SYNTH_TOP=hda_top \
	SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_BLACKBOXES=hda_slice \
	SYNTH_RESETS="rst_n s_axil_aresetn" \
	SYNTH_LIBS="$(LIBS_SLOW)" \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SYNTH_SDC=constraints/hda_top.func.sdc \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(TOP_SYNTH_DIR) \
	$(SYNTH_RUN) > $(TOP_SYNTH_DIR).log 2>&1 || (tail -30 $(TOP_SYNTH_DIR).log; exit 1)

top-synth: $(TOP_SYNTH_DIR)/hda_top.v

include flow/top.mk
include tools/checks_sim.mk
include tools/equivalence.mk
include checks/checks.mk

.PHONY: top-synth synth place bench mutants early floorplan-check floorplan-check-bad ci signoff clean

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
synth: slice-synth top-synth

place: slice-place top-place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/hda_top_a0.toml --only lock,design,bench --out build/signoff/bench_a0
	signoff run signoff/hda_top_b0.toml --only lock,design,bench --out build/signoff/bench_b0

mutants:
	signoff run signoff/hda_top_a0.toml --only mutants --out build/signoff/mutants_a0 -j 8

# ----------------------------------------------------------------------------
# Early sign-off and floorplan rules on the placed levels
# ----------------------------------------------------------------------------
early: slice-early
	signoff run signoff/hda_top_a0.toml --early build/flow/top/a0/4_place.def --out build/signoff/early_a0
	signoff run signoff/hda_top_b0.toml --early build/flow/top/b0/4_place.def --out build/signoff/early_b0

# Slice utilization is judged on the database at the start of placement
floorplan-check: slice-place top-place
	CHECK_LEVEL=slice CHECK_DEF=build/flow/slice/6_place.def \
	  CHECK_START_DEF=build/flow/slice/3_scan.def CHECK_HALO=1.0 \
	  openroad -exit -no_splash flow/check_floorplan.tcl
	$(MAKE) top-check

# The check must reject a placed top with one east pin moved south
floorplan-check-bad: build/flow/top/a0/4_place.def
	tclsh tests/cases/moved_pin.tcl $< build/flow/top/a0/moved_pin.def
	! CHECK_LEVEL=top_a0 CHECK_DEF=build/flow/top/a0/moved_pin.def \
	  openroad -exit -no_splash flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
ci:
	@scripts/ci_steps.sh

# Every level to GDS, the sign-off command at each level and the own checks.
# It runs for hours and outside CI.
signoff:
	@scripts/signoff_all.sh

clean:
	rm -rf build/flow build/signoff
