# ============================================================================
# checks_sim.mk
# Scan shift and four-state simulation checks
# ============================================================================

# Included by the root Makefile after tools/tools.mk.

CHECKS_SIM_DIR    = build/checks_sim
CHECKS_SIM_FLAGS  = --threads 1 --build-threads 3 --seed 1

# A run that has not ended by then is stopped and fails
CHECKS_SIM_LIMIT ?= 900

# The kit models only the R flavour of each cell. The L and SL cells have
# the same functions, so netlists are simulated from a copy that names R.
CELL_MODEL_DIR    = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS       = $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                    $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                    $(CELL_MODEL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v \
                    $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                    $(CELL_MODEL_DIR)/empty.v
CELL_FLAVOUR_SED  = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'
MACRO_MODELS      = $(sort $(wildcard sim/macros/*.v))

.PHONY: scan-shift scan-shift-slice scan-shift-a0 scan-shift-b0 scan-shift-bad \
        scan-shift-bad-short scan-shift-bad-long scan-shift-bad-cut scan-shift-bad-inverted \
        scan-shift-bad-no-report scan-shift-bad-empty-report scan-shift-bad-unparsed-report \
        four-state four-state-top four-state-slice four-state-netlist four-state-bad \
        four-state-bad-requote-pointer four-state-bad-slice-valid \
        bench-bad bench-bad-axil-address-gate bench-bad-axil-data-gate bench-bad-axil-read-data-gate

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_SLICE_NETLIST ?= build/flow/slice/final.v
SCAN_SLICE_CHAINS  ?= build/flow/slice/reports/scan_chains.rpt
SCAN_A0_NETLIST    ?= build/flow/top/a0/final.v
SCAN_A0_CHAINS     ?= build/flow/top/a0/reports/scan_chains.rpt
SCAN_B0_NETLIST    ?= build/flow/top/b0/final.v
SCAN_B0_CHAINS     ?= build/flow/top/b0/reports/scan_chains.rpt
SCAN_SEED          ?= 1
SCAN_DIR            = $(CHECKS_SIM_DIR)/scan
SCAN_BENCH          = checks/scan/scan_shift.sv

# $(1) run name, $(2) bench top, $(3) netlists, $(4) chain report.
# Writes $(SCAN_DIR)/$(1).log and leaves the simulator's status in status.
# Each copy is named after its whole path, since both levels' last netlists
# are called final.v.
define scan_run
	mkdir -p $(SCAN_DIR)/$(1); \
	netlists=""; \
	for netlist in $(3); do \
	  test -s $$netlist || { echo "FAIL  $(1): netlist $$netlist missing" | tee $(SCAN_DIR)/$(1).log; exit 1; }; \
	  copy=$(SCAN_DIR)/$(1)/$$(echo $$netlist | tr / _); \
	  $(CELL_FLAVOUR_SED) $$netlist > $$copy; \
	  netlists="$$netlists $$copy"; \
	done; \
	start=$$(date +%s); \
	timeout $(CHECKS_SIM_LIMIT) $(SIM_RUN) $(CHECKS_SIM_FLAGS) -nospecify $(SCAN_BENCH) checks/scan/$(2).sv $$netlists $(MACRO_MODELS) \
	  $(addprefix -v ,$(CELL_MODELS)) --top $(2) +chains=$(4) +seed=$(SCAN_SEED) > $(SCAN_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start ))
endef

# $(1) run name, $(2) bench top, $(3) netlists, $(4) chain report
define scan_pass
	@$(call scan_run,$(1),$(2),$(3),$(4)); \
	grep -E '^SCAN (NOTE chain|ERROR)' $(SCAN_DIR)/$(1).log | head -24; \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^SCAN (PASS|FAIL)' $(SCAN_DIR)/$(1).log | tail -1)" = "SCAN PASS" ]; then \
	  echo "PASS  $(1) in $$seconds s"; \
	else \
	  echo "FAIL  $(1) in $$seconds s (see $(SCAN_DIR)/$(1).log)"; exit 1; \
	fi
endef

# $(1) run name, $(2) netlist, $(3) chain report, $(4) expected error
define scan_reject
	@$(call scan_run,$(1),slice_scan_tb,$(2),$(3)); \
	grep -E '^SCAN ERROR' $(SCAN_DIR)/$(1).log | head -4; \
	if [ $$status -ne 0 ] && grep -q '^SCAN FAIL' $(SCAN_DIR)/$(1).log && ! grep -q '^SCAN PASS' $(SCAN_DIR)/$(1).log \
	   && grep -qE '^SCAN ERROR .*$(4)' $(SCAN_DIR)/$(1).log; then \
	  echo "PASS  $(1): rejected in $$seconds s"; \
	else \
	  echo "FAIL  $(1): not rejected as expected (see $(SCAN_DIR)/$(1).log)"; exit 1; \
	fi
endef

scan-shift: scan-shift-slice scan-shift-a0 scan-shift-b0

scan-shift-slice:
	$(call scan_pass,scan-shift-slice,slice_scan_tb,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_CHAINS))

scan-shift-a0:
	$(call scan_pass,scan-shift-a0,top_scan_tb,$(SCAN_A0_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_A0_CHAINS))

scan-shift-b0:
	$(call scan_pass,scan-shift-b0,top_scan_tb,$(SCAN_B0_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_B0_CHAINS))

# ----------------------------------------------------------------------------
# Scan shift on damaged slice netlists and reports
# ----------------------------------------------------------------------------
SCAN_BAD_DIR   = $(SCAN_DIR)/cases
SCAN_BAD_CHAIN = 1

scan-shift-bad: scan-shift-bad-short scan-shift-bad-long scan-shift-bad-cut scan-shift-bad-inverted \
                scan-shift-bad-no-report scan-shift-bad-empty-report scan-shift-bad-unparsed-report

# The damaged copies are made again on every run, so that they always
# follow the current netlist and report without pulling in the flow.
scan-shift-bad-short scan-shift-bad-cut scan-shift-bad-inverted: scan-shift-bad-%:
	@mkdir -p $(SCAN_BAD_DIR)
	tclsh tests/cases/scan_chain_edit.tcl $* $(SCAN_BAD_CHAIN) $(SCAN_SLICE_NETLIST) $(SCAN_BAD_DIR)/$*.v
	$(call scan_reject,$@,$(SCAN_BAD_DIR)/$*.v,$(SCAN_SLICE_CHAINS),chain $(SCAN_BAD_CHAIN) )

scan-shift-bad-long:
	@mkdir -p $(SCAN_BAD_DIR)
	tclsh tests/cases/scan_report_edit.tcl long $(SCAN_BAD_CHAIN) $(SCAN_SLICE_CHAINS) $(SCAN_BAD_DIR)/long.rpt
	$(call scan_reject,$@,$(SCAN_SLICE_NETLIST),$(SCAN_BAD_DIR)/long.rpt,chain $(SCAN_BAD_CHAIN) )

scan-shift-bad-no-report:
	@mkdir -p $(SCAN_BAD_DIR)
	@rm -f $(SCAN_BAD_DIR)/absent.rpt
	$(call scan_reject,$@,$(SCAN_SLICE_NETLIST),$(SCAN_BAD_DIR)/absent.rpt,cannot be read)

scan-shift-bad-empty-report:
	@mkdir -p $(SCAN_BAD_DIR)
	tclsh tests/cases/scan_report_edit.tcl empty $(SCAN_BAD_CHAIN) $(SCAN_SLICE_CHAINS) $(SCAN_BAD_DIR)/empty.rpt
	$(call scan_reject,$@,$(SCAN_SLICE_NETLIST),$(SCAN_BAD_DIR)/empty.rpt,no chain to shift)

scan-shift-bad-unparsed-report:
	@mkdir -p $(SCAN_BAD_DIR)
	tclsh tests/cases/scan_report_edit.tcl unparsed $(SCAN_BAD_CHAIN) $(SCAN_SLICE_CHAINS) $(SCAN_BAD_DIR)/unparsed.rpt
	$(call scan_reject,$@,$(SCAN_SLICE_NETLIST),$(SCAN_BAD_DIR)/unparsed.rpt,not understood)

# ----------------------------------------------------------------------------
# Four-state outputs after reset, on the RTL
# ----------------------------------------------------------------------------
FOUR_STATE_DIR       = $(CHECKS_SIM_DIR)/four_state
FOUR_STATE_RTL       = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FOUR_STATE_SLICE_RTL = $(filter rtl/lib/% rtl/slice/%,$(FOUR_STATE_RTL))
FOUR_STATE_CELLS     = $(addprefix -v ,$(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                         $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                         $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v)

# $(1) run name, $(2) bench top, $(3) design files, $(4) cell models.
# Writes $(FOUR_STATE_DIR)/$(1).log and leaves the simulator's status in status.
define four_state_run
	mkdir -p $(FOUR_STATE_DIR); \
	test -n "$(3)" || { echo "FAIL  $(1): no design files" | tee $(FOUR_STATE_DIR)/$(1).log; exit 1; }; \
	start=$$(date +%s); \
	timeout $(CHECKS_SIM_LIMIT) $(SIM_RUN) $(CHECKS_SIM_FLAGS) $(3) $(MACRO_MODELS) $(4) checks/four_state/$(2).sv \
	  --top $(2) > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^FOUR-STATE ERROR' $(FOUR_STATE_DIR)/$(1).log | head -8; \
	grep -E '^FOUR-STATE NOTE' $(FOUR_STATE_DIR)/$(1).log
endef

# $(1) run name, $(2) bench top, $(3) design files, $(4) cell models
define four_state_pass
	@$(call four_state_run,$(1),$(2),$(3),$(4)); \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^FOUR-STATE (PASS|FAIL)' $(FOUR_STATE_DIR)/$(1).log | tail -1)" = "FOUR-STATE PASS" ]; then \
	  echo "PASS  $(1) in $$seconds s"; \
	else \
	  echo "FAIL  $(1) in $$seconds s (see $(FOUR_STATE_DIR)/$(1).log)"; exit 1; \
	fi
endef

four-state: four-state-top four-state-slice

four-state-top:
	$(call four_state_pass,four-state-top,top_four_state_tb,$(FOUR_STATE_RTL),$(FOUR_STATE_CELLS))

four-state-slice:
	$(call four_state_pass,four-state-slice,slice_four_state_tb,$(FOUR_STATE_SLICE_RTL),$(FOUR_STATE_CELLS))

# ----------------------------------------------------------------------------
# Four-state outputs after reset, on the netlists
# ----------------------------------------------------------------------------
# An if on an unknown reset takes its else branch in the RTL, which can hide
# an unreset flop. The netlists show it. This run is kept out of four-state
# while the stitched scan_out is not 0 in functional mode.
FOUR_STATE_TOP_NETLIST   ?= build/flow/synth/hda_top/hda_top.v
FOUR_STATE_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)
FOUR_STATE_NETLIST_DIR    = $(FOUR_STATE_DIR)/netlist

four-state-netlist:
	@mkdir -p $(FOUR_STATE_NETLIST_DIR)
	@for netlist in $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_SLICE_NETLIST); do \
	  test -s $$netlist || { echo "FAIL  $@: netlist $$netlist missing"; exit 1; }; \
	done
	@$(CELL_FLAVOUR_SED) $(FOUR_STATE_TOP_NETLIST) > $(FOUR_STATE_NETLIST_DIR)/hda_top.v
	@$(CELL_FLAVOUR_SED) $(FOUR_STATE_SLICE_NETLIST) > $(FOUR_STATE_NETLIST_DIR)/hda_slice.v
	$(call four_state_pass,$@,top_four_state_tb,$(FOUR_STATE_NETLIST_DIR)/hda_top.v $(FOUR_STATE_NETLIST_DIR)/hda_slice.v,-nospecify $(addprefix -v ,$(CELL_MODELS)))

# ----------------------------------------------------------------------------
# Four-state check on copies of the RTL with one reset removed
# ----------------------------------------------------------------------------
# $(1) run name, $(2) patch, $(3) bench top, $(4) RTL files, $(5) expected output
define four_state_reject
	@rm -rf $(FOUR_STATE_DIR)/$(1)
	@mkdir -p $(FOUR_STATE_DIR)/$(1)
	@cp -r rtl $(FOUR_STATE_DIR)/$(1)/
	patch -p1 --no-backup-if-mismatch -d $(FOUR_STATE_DIR)/$(1) < $(2)
	@$(call four_state_run,$(1),$(3),$(addprefix $(FOUR_STATE_DIR)/$(1)/,$(4)),$(FOUR_STATE_CELLS)); \
	if [ $$status -ne 0 ] && grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_DIR)/$(1).log && ! grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/$(1).log \
	   && grep -qE '^FOUR-STATE ERROR cycle [0-9]+: $(5) ' $(FOUR_STATE_DIR)/$(1).log; then \
	  echo "PASS  $(1): rejected in $$seconds s"; \
	else \
	  echo "FAIL  $(1): not rejected as expected (see $(FOUR_STATE_DIR)/$(1).log)"; exit 1; \
	fi
endef

four-state-bad: four-state-bad-requote-pointer four-state-bad-slice-valid

four-state-bad-requote-pointer: tests/cases/four_state_requote_pointer.patch
	$(call four_state_reject,$@,$<,top_four_state_tb,$(FOUR_STATE_RTL),rq_t(valid|data|keep))

four-state-bad-slice-valid: tests/cases/four_state_slice_valid.patch
	$(call four_state_reject,$@,$<,slice_four_state_tb,$(FOUR_STATE_SLICE_RTL),(req|pos)_valid)

# ----------------------------------------------------------------------------
# Bench on copies of the RTL with one clock gate held open
# ----------------------------------------------------------------------------
# The copy must fail the run with the bench's own verdict line and the
# expected error, so that a copy that does not build or hangs in the
# simulator is not counted as rejected.
BENCH_BAD_DIR = $(SIM_DIR)/bad
BENCH_BAD_RUN = backpressure

# $(1) run name, $(2) patch, $(3) expected error
define bench_reject
	@rm -rf $(BENCH_BAD_DIR)/$(1)
	@mkdir -p $(BENCH_BAD_DIR)/$(1)
	@cp -r rtl $(BENCH_BAD_DIR)/$(1)/
	patch -p1 --no-backup-if-mismatch -d $(BENCH_BAD_DIR)/$(1) < $(2)
	@start=$$(date +%s); \
	timeout $(CHECKS_SIM_LIMIT) $(SIM_RUN) $(CHECKS_SIM_FLAGS) \
	  $(patsubst rtl/%,$(BENCH_BAD_DIR)/$(1)/rtl/%,$(SIM_FILES)) $(addprefix -v ,$(SIM_CELLS)) \
	  --top hda_tb +test=$(BENCH_BAD_RUN) > $(BENCH_BAD_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -m 4 -E '^BENCH ERROR' $(BENCH_BAD_DIR)/$(1).log; \
	if [ $$status -ne 124 ] && grep -q '^BENCH FAIL' $(BENCH_BAD_DIR)/$(1).log \
	   && ! grep -q '^BENCH PASS' $(BENCH_BAD_DIR)/$(1).log \
	   && grep -qE '^BENCH ERROR edge [0-9]+: $(3)' $(BENCH_BAD_DIR)/$(1).log; then \
	  echo "PASS  $(1): rejected in $$seconds s"; \
	else \
	  echo "FAIL  $(1): not rejected as expected (see $(BENCH_BAD_DIR)/$(1).log)"; exit 1; \
	fi
endef

bench-bad: bench-bad-axil-address-gate bench-bad-axil-data-gate bench-bad-axil-read-data-gate

bench-bad-axil-address-gate: tests/cases/mutant_axil_address_gate.patch
	$(call bench_reject,$@,$<,(request|report) mismatch)

bench-bad-axil-data-gate: tests/cases/mutant_axil_data_gate.patch
	$(call bench_reject,$@,$<,(request|report) mismatch)

bench-bad-axil-read-data-gate: tests/cases/mutant_axil_read_data_gate.patch
	$(call bench_reject,$@,$<,s_axil_rvalid or s_axil_rdata changed before the handshake)
