# ============================================================================
# revisions.mk
# A0 and B0 revision comparison
# ============================================================================

# Each top's layer file, written by its GDS merge, names the slice LEF that
# the merge read.
REVISIONS_PLAN        ?= doc/plan.rst
REVISIONS_A0_DEF      ?= build/flow/top/a0/final.def
REVISIONS_A0_GDS      ?= build/flow/top/a0/final.gds
REVISIONS_A0_LAYERS   ?= build/flow/top/a0/klayout.lyt
REVISIONS_B0_DEF      ?= build/flow/top/b0/final.def
REVISIONS_B0_GDS      ?= build/flow/top/b0/final.gds
REVISIONS_B0_LAYERS   ?= build/flow/top/b0/klayout.lyt
REVISIONS_SLICE_GDS   ?= build/flow/slice/final.gds
REVISIONS_SLICE_LEF   ?= build/flow/slice/hda_slice.lef
REVISIONS_DIR          = $(CHECKS_DIR)/revisions

.PHONY: revisions-compare revisions-compare-bad

# A run on B0's DEF $(1) and GDS $(2), logged to $(3), with the plan $(4)
# if given. It passes only with exit 0 and the PASS verdict.
define revisions_run
timeout $(CHECKS_LIMIT) $(PYTHON_EXE) checks/revisions/compare_revisions.py \
  --plan $(or $(4),$(REVISIONS_PLAN)) \
  --a0 $(REVISIONS_A0_DEF) $(REVISIONS_A0_GDS) $(REVISIONS_A0_LAYERS) \
  --b0 $(1) $(2) $(REVISIONS_B0_LAYERS) \
  --slice-gds $(REVISIONS_SLICE_GDS) --slice-lef $(REVISIONS_SLICE_LEF) > $(3) 2>&1; \
status=$$?; \
cat $(3); \
[ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "revisions: PASS" ]
endef

revisions-compare:
	@mkdir -p $(REVISIONS_DIR)
	@$(call revisions_run,$(REVISIONS_B0_DEF),$(REVISIONS_B0_GDS),$(REVISIONS_DIR)/compare.log)

# ----------------------------------------------------------------------------
# Faulty B0 inputs
# ----------------------------------------------------------------------------
# Each must fail, end in the FAIL verdict and give only failures that match
# its own reason.
define revisions_reject
( $(call revisions_run,$(1),$(2),$(REVISIONS_DIR)/$(3).log,$(5)) ) > /dev/null; \
status=$$?; \
log=$(REVISIONS_DIR)/$(3).log; \
grep '^FAIL  ' $$log; \
if [ $$status -ne 0 ] && [ "$$(tail -1 $$log)" = "revisions: FAIL" ] && \
   grep -Eq '$(4)' $$log && ! grep '^FAIL  ' $$log | grep -Evq '$(4)'; then \
  echo "rejected: $(3)"; \
else \
  echo "not rejected for the right reason: $(3), see $$log"; exit 1; \
fi
endef

revisions-compare-bad:
	@mkdir -p $(REVISIONS_DIR)
	$(PYTHON_EXE) tests/cases/revision_faults.py south_pin $(REVISIONS_B0_DEF) $(REVISIONS_DIR)/south_pin.def
	$(PYTHON_EXE) tests/cases/revision_faults.py north_swap $(REVISIONS_B0_DEF) $(REVISIONS_DIR)/north_swap.def
	$(PYTHON_EXE) tests/cases/revision_faults.py slice_site $(REVISIONS_B0_DEF) $(REVISIONS_DIR)/slice_site.def
	$(PYTHON_EXE) tests/cases/revision_faults.py slice_shape $(REVISIONS_B0_GDS) $(REVISIONS_DIR)/slice_shape.gds
	$(PYTHON_EXE) tests/cases/revision_faults.py strip_short $(REVISIONS_B0_DEF) $(REVISIONS_DIR)/strip_short.def
	$(PYTHON_EXE) tests/cases/revision_faults.py strip_plan $(REVISIONS_PLAN) $(REVISIONS_DIR)/strip_short_plan.rst
	@$(call revisions_reject,$(REVISIONS_DIR)/south_pin.def,$(REVISIONS_B0_GDS),south_pin,^FAIL  south pin gw_valid moved)
	@$(call revisions_reject,$(REVISIONS_DIR)/north_swap.def,$(REVISIONS_B0_GDS),north_swap,^FAIL  north pin (order differs|hr_tdata\[[01]\]:))
	@$(call revisions_reject,$(REVISIONS_DIR)/slice_site.def,$(REVISIONS_B0_GDS),slice_site,^FAIL  (u_slice1 stands at hda_slice .183\.654|hda_slice placements in the B0 GDS))
	@$(call revisions_reject,$(REVISIONS_B0_DEF),$(REVISIONS_DIR)/slice_shape.gds,slice_shape,^FAIL  slice cell hda_slice in the B0 GDS differs from the slice GDS on layers 20/0$$)
	@$(call revisions_reject,$(REVISIONS_DIR)/strip_short.def,$(REVISIONS_B0_GDS),strip_short,^FAIL  B0 is 318\.060 um high. more than 0\.94 of A0,$(REVISIONS_DIR)/strip_short_plan.rst)
