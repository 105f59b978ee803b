# ============================================================================
# tools.mk
# Tool names, options and library sets
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH        ?= gatesyn
PNR          ?= laypnr
SIM          ?= poppy
EQUIV        ?= eqcheck

THREADS      ?= 8

SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN       = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_HOOKS     = tools/hooks
SIM_RUN       = $(SIM) sim
EQUIV_RUN     = $(EQUIV) --config

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR   = $(PLATFORM_DIR)/lef

# The first flavour gives the flops, clock buffers, ties and taps.
VT_FLAVOURS  ?= L R SL
CORNER_SLOW   = SS
CORNER_FAST   = FF
PYTHON_EXE   ?= python3

vt_libs = $(foreach vt,$(VT_FLAVOURS),\
            $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
            $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

LIBS_SLOW     = $(call vt_libs,$(CORNER_SLOW))
LIBS_FAST     = $(call vt_libs,$(CORNER_FAST))

TECH_LEF      = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS     = $(foreach vt,$(VT_FLAVOURS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS       = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

PRIMARY_VT    = $(firstword $(VT_FLAVOURS))

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the asynchronous flop has none either, so
# neither may be chosen before the scan swap.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DFFL*
SYNTH_EFFORT  ?= high
SYNTH_FIGURES ?= leak_price 0.15

export SYNTH_THREADS   = $(THREADS)
export SYNTH_DONT_USE
export SYNTH_EFFORT
export SYNTH_FIGURES
export SYNTH_LEFS      = $(TECH_LEF) $(CELL_LEFS)
export SYNTH_TIE_HIGH  = TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export SYNTH_TIE_LOW   = TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export SYNTH_SDC_DIR   = /opt/signoff

# ----------------------------------------------------------------------------
# Four-state simulation of every bench run
# ----------------------------------------------------------------------------
SIM_DIR     = build/sim
SIM_FILES   = $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/slice/*.v)) \
              $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard sim/macros/*.v)) \
              tb/hda_model.sv tb/hda_bench_pkg.sv tb/hda_tb.sv
SIM_CELLS   = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
BENCH_RUNS  = $(shell python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(SIM_RUN) $(SIM_FILES) $(addprefix -v ,$(SIM_CELLS)) --top hda_tb --seed 1 +test=$$run > $(SIM_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E 'BENCH (PASS|FAIL)' $(SIM_DIR)/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run (see $(SIM_DIR)/$$run.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
