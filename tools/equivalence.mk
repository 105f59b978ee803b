# ============================================================================
# equivalence.mk
# Layout netlists against the RTL with eqcheck
# ============================================================================

# Included by the root Makefile after tools/tools.mk.

EQUIV_DIR       = build/equiv
EQUIV_JOBS      = tools/equivalence
EQUIV_THREADS  ?= 4

# eqcheck's own budget in seconds. A run still going five minutes past it is
# stopped and fails.
EQUIV_WALL     ?= 900

# Each level is proved in two steps. The placed netlist (scan stitched,
# before the clock tree) against the RTL, with the synthesis stages of the
# same run as hints; then the last netlist of the layout flow against the
# placed one, register by register. The clock tree copies each clock gate
# once for every cluster of its registers, about 650 copies in the slice, and
# against the RTL's single gates the search found no relation between the
# registers in 900 s. Register names do not change after placement, so the
# second step pairs them one to one, with the copies of a gate taken as that
# gate. Together the two steps say that the last netlist equals the RTL.
EQUIV_SLICE_NETLIST ?= build/flow/slice/6_place.v
EQUIV_SLICE_FINAL   ?= build/flow/slice/final.v
EQUIV_SLICE_STAGES  ?= build/flow/synth/hda_slice/stages
EQUIV_A0_NETLIST    ?= build/flow/top/a0/4_place.v
EQUIV_A0_FINAL      ?= build/flow/top/a0/final.v
EQUIV_B0_NETLIST    ?= build/flow/top/b0/4_place.v
EQUIV_B0_FINAL      ?= build/flow/top/b0/final.v
EQUIV_TOP_SYNTH     ?= build/flow/synth/hda_top/hda_top.v
EQUIV_TOP_STAGES    ?= build/flow/synth/hda_top/stages

EQUIV_SLICE_RTL  = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/hda_slice.json'))['files']))")
EQUIV_TOP_RTL    = $(TOP_RTL)

# Scan outputs are taken off both sides. The reference writer takes off whole
# ports only, so the slice chains at the top's scan_out[9:2] go unchecked too.
# A job of its own keeps them on the slice, where scan_mode held at 0 must
# leave them low, as the top's functional constraints assume.
EQUIV_SCAN_PORTS = scan_out

comma := ,
equiv_liberty    = $(subst ' ','$(comma) ',$(foreach file,$(1),'$(file)'))

.PHONY: equiv equiv-slice equiv-slice-scan-out equiv-top-a0 equiv-top-b0 equiv-top-synth equiv-bad equiv-layout-bad equiv-scan-out-bad

# ----------------------------------------------------------------------------
# One eqcheck run
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its working folder, so
# each run works in the real folder under build/ with its inputs in in/.
#
# $(1) run name, $(2) top, $(3) netlist, $(4) stages, $(5) RTL,
# $(6) reference options, $(7) Liberty, $(8) job template, $(9) netlist edit,
# $(10) ports taken off both sides.
# Leaves the tool's status in status, its verdict in verdict.
define equiv_run
	for input in $(3) $(4) $(5) $(7); do \
	  test -e $$input || { echo "FAIL  $(1): $$input missing"; exit 1; }; \
	done; \
	rm -rf $(EQUIV_DIR)/$(1); \
	mkdir -p $(EQUIV_DIR)/$(1)/in; \
	run=$$(cd $(EQUIV_DIR)/$(1) && pwd -P); \
	cp $(3) $$run/in/copy.v; \
	cp -r $(4) $$run/in/stages; \
	$(SYNTH) ref --top $(2) $(6) $(addprefix --lib ,$(7)) $(addprefix --remove-port ,$(10)) \
	  --threads $(EQUIV_THREADS) --findings $$run/in/ref.findings -o $$run/in/ref.v $(5) \
	  > $$run/ref.log 2>&1 || { echo "FAIL  $(1): reference not written (see $$run/ref.log)"; exit 1; }; \
	$(9) \
	$(if $(10),tclsh $(EQUIV_JOBS)/remove_ports.tcl $(2) $$run/in/copy.v $$run/in/netlist.v $(10) > $$run/ports.log 2>&1 \
	  || { cat $$run/ports.log; echo "FAIL  $(1): scan outputs not removed"; exit 1; },cp $$run/in/copy.v $$run/in/netlist.v); \
	sed -e "s|@LIBERTY@|$(call equiv_liberty,$(7))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|" $(8) > $$run/job.yaml; \
	start=$$(date +%s); \
	(cd $$run && timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o 'Verdict: .*' $$run/eqcheck.out | tail -1); \
	echo "$(3): $${verdict:-no verdict}"
endef

# ----------------------------------------------------------------------------
# One eqcheck run of a later netlist against an earlier one
# ----------------------------------------------------------------------------
# $(1) run name, $(2) top, $(3) earlier netlist, $(4) later netlist,
# $(5) Liberty, $(6) netlist edit, $(7) Liberty built here, which is copied
# into the run's in/, since eqcheck refuses a path through the build link.
# Leaves status, verdict and seconds.
define equiv_layout_run
	for input in $(3) $(4) $(5) $(7); do \
	  test -e $$input || { echo "FAIL  $(1): $$input missing"; exit 1; }; \
	done; \
	rm -rf $(EQUIV_DIR)/$(1); \
	mkdir -p $(EQUIV_DIR)/$(1)/in; \
	run=$$(cd $(EQUIV_DIR)/$(1) && pwd -P); \
	cp $(3) $$run/in/placed.v; \
	$(if $(7),cp $(7) $$run/in/;) \
	cp $(4) $$run/in/copy.v; \
	$(6) \
	cp $$run/in/copy.v $$run/in/netlist.v; \
	sed -e "s|@LIBERTY@|$(call equiv_liberty,$(5) $(addprefix in/,$(notdir $(7))))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@TOP@|$(2)|" $(EQUIV_JOBS)/layout.yaml > $$run/job.yaml; \
	start=$$(date +%s); \
	(cd $$run && timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o 'Verdict: .*' $$run/eqcheck.out | tail -1); \
	echo "$(4) against $(3): $${verdict:-no verdict}"
endef

define equiv_layout_pass
	@$(call equiv_layout_run,$(1),$(2),$(3),$(4),$(5),,$(6)); \
	if [ $$status -eq 0 ] && [[ "$$verdict" == "Verdict: EQUIVALENT (exit 0)"* ]]; then \
	  echo "PASS  $(1) in $$seconds s"; \
	else \
	  echo "FAIL  $(1) in $$seconds s with status $$status (see $$run/eqcheck.out)"; exit 1; \
	fi
endef

# $(1) run name, $(2) top, $(3) netlist, $(4) stages, $(5) RTL,
# $(6) reference options, $(7) Liberty, $(8) job template, $(9) ports taken off
define equiv_pass
	@$(call equiv_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),,$(9)); \
	if [ $$status -eq 0 ] && [[ "$$verdict" == "Verdict: EQUIVALENT (exit 0)"* ]]; then \
	  echo "PASS  $(1) in $$seconds s"; \
	else \
	  echo "FAIL  $(1) in $$seconds s with status $$status (see $$run/eqcheck.out)"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
EQUIV_SLICE_OPTIONS = -G WINDOW=$(SLICE_WINDOW)
EQUIV_SLICE_LIBS    = $(LIBS_SLOW) $(SLICE_MACRO_LIBS)
EQUIV_TOP_OPTIONS   = --blackbox hda_slice
EQUIV_TOP_LIBS      = $(LIBS_SLOW) $(TOP_MACRO_LIBS)
# Between two top netlists the slices are cells of their Liberty view
EQUIV_TOP_SLICE_LIB = build/flow/slice/hda_slice_SS.lib

equiv: equiv-slice equiv-slice-scan-out equiv-top-a0 equiv-top-b0

equiv-slice:
	$(call equiv_pass,slice,hda_slice,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_STAGES),$(EQUIV_SLICE_RTL),$(EQUIV_SLICE_OPTIONS),$(EQUIV_SLICE_LIBS),$(EQUIV_JOBS)/slice.yaml,$(EQUIV_SCAN_PORTS))
	$(call equiv_layout_pass,slice_layout,hda_slice,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_FINAL),$(EQUIV_SLICE_LIBS))

equiv-slice-scan-out:
	$(call equiv_pass,slice_scan_out,hda_slice,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_STAGES),$(EQUIV_SLICE_RTL),$(EQUIV_SLICE_OPTIONS),$(EQUIV_SLICE_LIBS),$(EQUIV_JOBS)/slice_scan_out.yaml,)

equiv-top-a0:
	$(call equiv_pass,top_a0,hda_top,$(EQUIV_A0_NETLIST),$(EQUIV_TOP_STAGES),$(EQUIV_TOP_RTL),$(EQUIV_TOP_OPTIONS),$(EQUIV_TOP_LIBS),$(EQUIV_JOBS)/top.yaml,$(EQUIV_SCAN_PORTS))
	$(call equiv_layout_pass,top_a0_layout,hda_top,$(EQUIV_A0_NETLIST),$(EQUIV_A0_FINAL),$(EQUIV_TOP_LIBS),$(EQUIV_TOP_SLICE_LIB))

equiv-top-b0:
	$(call equiv_pass,top_b0,hda_top,$(EQUIV_B0_NETLIST),$(EQUIV_TOP_STAGES),$(EQUIV_TOP_RTL),$(EQUIV_TOP_OPTIONS),$(EQUIV_TOP_LIBS),$(EQUIV_JOBS)/top.yaml,$(EQUIV_SCAN_PORTS))
	$(call equiv_layout_pass,top_b0_layout,hda_top,$(EQUIV_B0_NETLIST),$(EQUIV_B0_FINAL),$(EQUIV_TOP_LIBS),$(EQUIV_TOP_SLICE_LIB))

# The synthesized top, while no layout of it is routed
equiv-top-synth:
	$(call equiv_pass,top_synth,hda_top,$(EQUIV_TOP_SYNTH),$(EQUIV_TOP_STAGES),$(EQUIV_TOP_RTL),$(EQUIV_TOP_OPTIONS),$(EQUIV_TOP_LIBS),$(EQUIV_JOBS)/top.yaml,$(EQUIV_SCAN_PORTS))

# ----------------------------------------------------------------------------
# Slice netlist with one flop's D and SI swapped
# ----------------------------------------------------------------------------
# With scan_en held at 0 the flop of req_valid loads its chain neighbour, so
# eqcheck must find a difference (exit 1). No answer or a refusal fails.
EQUIV_BAD_CELL = u_control.stage_valid[10]
EQUIV_BAD_EDIT = tclsh tests/cases/equiv_swap_pins.tcl $$run/in/copy.v $$run/in/copy.v '$(EQUIV_BAD_CELL)' D SI \
                   > $$run/edit.log 2>&1 || { cat $$run/edit.log; echo "FAIL  equiv-bad: netlist not edited"; exit 1; };

equiv-bad: tests/cases/equiv_swap_pins.tcl
	@$(call equiv_run,bad,hda_slice,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_STAGES),$(EQUIV_SLICE_RTL),$(EQUIV_SLICE_OPTIONS),$(EQUIV_SLICE_LIBS),$(EQUIV_JOBS)/slice.yaml,$(EQUIV_BAD_EDIT),); \
	cat $$run/edit.log; \
	grep -o 'Found difference for PO: .*' $$run/eqcheck.out | head -4; \
	if [ $$status -eq 1 ] && [[ "$$verdict" == "Verdict: NOT-EQUIVALENT (exit 1)"* ]]; then \
	  echo "PASS  $@: rejected in $$seconds s"; \
	else \
	  echo "FAIL  $@: not rejected as expected, status $$status (see $$run/eqcheck.out)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Last slice netlist with one flop's D and SI swapped
# ----------------------------------------------------------------------------
# With no input held the swap changes what the flop of req_valid loads, so
# the job against the placed netlist must not pass, and must name that flop's
# data as the point that differs. Once it finds a difference, eqcheck no
# longer takes the clock gate copies as their gate and ends with no answer
# (exit 2), so the named point is what shows that the edit was found.
equiv-layout-bad: tests/cases/equiv_swap_pins.tcl
	@$(call equiv_layout_run,layout_bad,hda_slice,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_FINAL),$(EQUIV_SLICE_LIBS),$(EQUIV_BAD_EDIT)); \
	cat $$run/edit.log; \
	differs=$$(grep -o 'points that differ, .*' $$run/eqcheck.out | tail -1); \
	echo "$${differs:-no point that differs named}"; \
	if [ $$status -ne 0 ] && [[ "$$differs" == *": $(EQUIV_BAD_CELL)\$$"* ]] && [[ "$$differs" == *"(1): "* ]]; then \
	  echo "PASS  $@: rejected with status $$status in $$seconds s"; \
	else \
	  echo "FAIL  $@: not rejected as expected, status $$status (see $$run/eqcheck.out)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Slice netlist with one scan-out gate taking rst_n for scan_mode
# ----------------------------------------------------------------------------
# scan_out[0] then follows its chain in functional mode, so the scan-out job
# must find a difference (exit 1). No answer or a refusal fails.
EQUIV_SCAN_BAD_EDIT = perl -0pi -e 's/(scan_out_gate_0 \(\.A\([^)]*\),\s*\.B\()scan_mode\)/$${1}rst_n)/ or die "no scan-out gate\n"' \
                        $$run/in/copy.v > $$run/edit.log 2>&1 || { cat $$run/edit.log; echo "FAIL  equiv-scan-out-bad: netlist not edited"; exit 1; };

equiv-scan-out-bad:
	@$(call equiv_run,scan_out_bad,hda_slice,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_STAGES),$(EQUIV_SLICE_RTL),$(EQUIV_SLICE_OPTIONS),$(EQUIV_SLICE_LIBS),$(EQUIV_JOBS)/slice_scan_out.yaml,$(EQUIV_SCAN_BAD_EDIT),); \
	grep -o 'Found difference for PO: .*' $$run/eqcheck.out | head -2; \
	if [ $$status -eq 1 ] && [[ "$$verdict" == "Verdict: NOT-EQUIVALENT (exit 1)"* ]]; then \
	  echo "PASS  $@: rejected in $$seconds s"; \
	else \
	  echo "FAIL  $@: not rejected as expected, status $$status (see $$run/eqcheck.out)"; exit 1; \
	fi
