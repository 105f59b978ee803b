# ============================================================================
# coupled.mk
# Flat timing with each level's metal beside the other's
# ============================================================================

# Included by checks/checks.mk. The top's SPEF stops at the slice pins and
# the slice's is extracted alone, so neither holds the coupling between the
# top's wires over a slice and the slice's own.
COUPLED_DIR            = build/checks/coupled
COUPLED_REVISIONS     ?= $(FLAT_REVISIONS)
COUPLED_MODES         ?= $(FLAT_MODES)
COUPLED_CORNERS       ?= $(FLAT_CORNERS)
COUPLED_SLICES        ?= $(FLAT_SLICES)
COUPLED_RULES         ?= $(PLATFORM_DIR)/rcx_patterns.rules

# Layouts: each top's final views in a folder named after its revision
COUPLED_TOP_DIR       ?= build/flow/top
COUPLED_SLICE_DEF     ?= build/flow/slice/final.def
COUPLED_SLICE_ODB     ?= build/flow/slice/final.odb
COUPLED_SLICE_SPEF    ?= build/flow/slice/final.spef
COUPLED_SLICE_NETLIST ?= build/flow/slice/final.v

# The slice's wires and straps that the top can see: M6 beside its own M6
# wires and M5 below them. Over a slice the top's M5 to M7, taken 1 um
# beyond the outline for the wires along its edges.
COUPLED_TOP_LAYERS    ?= M5 M6
COUPLED_SLICE_LAYERS  ?= M5 M6 M7
COUPLED_HALO          ?= 1.0

COUPLED_TOP_SPEFS      = $(foreach r,$(COUPLED_REVISIONS),$(COUPLED_DIR)/$(r)/top.spef)
COUPLED_SLICE_SPEFS    = $(foreach r,$(COUPLED_REVISIONS),$(foreach s,$(COUPLED_SLICES),$(COUPLED_DIR)/$(r)/$(s).spef))
COUPLED_LOADS          = $(COUPLED_TOP_SPEFS:.spef=.load) $(COUPLED_SLICE_SPEFS:.spef=.load)

.PHONY: coupled-timing coupled-timing-bad coupled-spef

# ----------------------------------------------------------------------------
# Context shapes
# ----------------------------------------------------------------------------
# Every file is made again on each run. The layouts are no prerequisites,
# since a check never builds a layout, and a context kept from an older
# layout would be wrong without a word.
$(COUPLED_TOP_SPEFS:.spef=.shapes): $(COUPLED_DIR)/%/top.shapes: FORCE
	@mkdir -p $(@D)
	@$(PYTHON_EXE) checks/timing/context_shapes.py top --top $(COUPLED_TOP_DIR)/$*/final.def \
	  --slice $(COUPLED_SLICE_DEF) --lef $(TECH_LEF) --instances $(COUPLED_SLICES) \
	  --layers $(COUPLED_TOP_LAYERS) --out $@ --map $(basename $@).map

$(COUPLED_SLICE_SPEFS:.spef=.shapes): $(COUPLED_DIR)/%.shapes: FORCE
	@mkdir -p $(@D)
	@$(PYTHON_EXE) checks/timing/context_shapes.py slice --top $(COUPLED_TOP_DIR)/$(*D)/final.def \
	  --slice $(COUPLED_SLICE_DEF) --lef $(TECH_LEF) --instances $(*F) --layers $(COUPLED_SLICE_LAYERS) \
	  --halo $(COUPLED_HALO) --out $@ --map $(basename $@).map

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# $(1) is the layout's database, $(2) its flow's SPEF and $(3) the run's
# name. The session writes the layout's SPEF without context too, as the
# reference. The SPEF with context is kept only once the context is seen to
# add load, and the load figures are printed with the timing report.
define context_extract
@CONTEXT_ODB=$(1) CONTEXT_SHAPES=$< CONTEXT_RULES=$(COUPLED_RULES) CONTEXT_SPEF=$@.new \
  CONTEXT_PLAIN_SPEF=$(basename $@).plain.spef \
  timeout $(CHECKS_LIMIT) $(PNR_RUN) checks/timing/context_extract.tcl > $(basename $@).log 2>&1 || \
  { grep '^FAIL' $(basename $@).log; echo "context extraction $(3): FAIL (see $(basename $@).log)"; exit 1; }
@$(PYTHON_EXE) checks/timing/context_load.py $@.new --plain $(basename $@).plain.spef --flow $(2) \
  --table $(basename $@).tsv --title "$(3)" > $(basename $@).load 2>&1 || { cat $(basename $@).load; exit 1; }
@mv $@.new $@
endef

$(COUPLED_TOP_SPEFS): $(COUPLED_DIR)/%/top.spef: $(COUPLED_DIR)/%/top.shapes
	$(call context_extract,$(COUPLED_TOP_DIR)/$*/final.odb,$(COUPLED_TOP_DIR)/$*/final.spef,$* top)

$(COUPLED_SLICE_SPEFS): $(COUPLED_DIR)/%.spef: $(COUPLED_DIR)/%.shapes
	$(call context_extract,$(COUPLED_SLICE_ODB),$(COUPLED_SLICE_SPEF),$(subst /, ,$*))

coupled-spef: $(COUPLED_TOP_SPEFS) $(COUPLED_SLICE_SPEFS)

# ----------------------------------------------------------------------------
# Flat timing with and without context
# ----------------------------------------------------------------------------
# Three sets of the flat-timing sessions: with the flows' SPEFs, with the
# reference SPEFs and with context. Each writes every endpoint's slack, and
# a miss in any is reported below, not here.
coupled_flat = $(MAKE) --no-print-directory flat-timing FLAT_REVISIONS="$(COUPLED_REVISIONS)" \
  FLAT_MODES="$(COUPLED_MODES)" FLAT_CORNERS="$(COUPLED_CORNERS)" FLAT_SLICES="$(COUPLED_SLICES)" \
  FLAT_TOP_NETLIST='$(COUPLED_TOP_DIR)/$$(revision)/final.v' FLAT_SLICE_NETLIST=$(COUPLED_SLICE_NETLIST) \
  FLAT_SLICE_SPEF=$(COUPLED_SLICE_SPEF) FLAT_SLACKS='$$(CHECKS_DIR)/slacks_$$(revision)_$$(mode)_$$(corner).tsv'

coupled-timing: coupled-spef
	@mkdir -p $(COUPLED_DIR)/flow $(COUPLED_DIR)/plain $(COUPLED_DIR)/context
	@$(coupled_flat) CHECKS_DIR=$(COUPLED_DIR)/flow FLAT_TOP_SPEF='$(COUPLED_TOP_DIR)/$$(revision)/final.spef' \
	  > $(COUPLED_DIR)/flow/flat_timing.log 2>&1; \
	$(coupled_flat) CHECKS_DIR=$(COUPLED_DIR)/plain \
	  FLAT_TOP_SPEF='$(COUPLED_DIR)/$$(revision)/top.plain.spef' \
	  FLAT_SLICE_SPEFS='$(foreach s,$(COUPLED_SLICES),$(COUPLED_DIR)/$$(revision)/$(s).plain.spef)' \
	  > $(COUPLED_DIR)/plain/flat_timing.log 2>&1; \
	$(coupled_flat) CHECKS_DIR=$(COUPLED_DIR)/context \
	  FLAT_TOP_SPEF='$(COUPLED_DIR)/$$(revision)/top.spef' \
	  FLAT_SLICE_SPEFS='$(foreach s,$(COUPLED_SLICES),$(COUPLED_DIR)/$$(revision)/$(s).spef)' \
	  > $(COUPLED_DIR)/context/flat_timing.log 2>&1; \
	$(PYTHON_EXE) checks/timing/coupled_report.py --flow $(COUPLED_DIR)/flow --plain $(COUPLED_DIR)/plain \
	  --context $(COUPLED_DIR)/context \
	  --revisions $(COUPLED_REVISIONS) --modes $(COUPLED_MODES) --corners $(COUPLED_CORNERS) \
	  --slices $(COUPLED_SLICES) --loads $(COUPLED_LOADS) | tee $(COUPLED_DIR)/report.txt; \
	exit $${PIPESTATUS[0]}

# The load check must reject a slice SPEF extracted without context, and
# the extraction must reject A0's context with slice 2 placed unmirrored.
COUPLED_BAD            = $(COUPLED_DIR)/bad

coupled-timing-bad:
	@mkdir -p $(COUPLED_BAD)
	@$(PYTHON_EXE) checks/timing/context_load.py $(COUPLED_SLICE_SPEF) --plain $(COUPLED_SLICE_SPEF) \
	  --table $(COUPLED_BAD)/plain_slice.tsv --title "plain slice" > $(COUPLED_BAD)/plain_slice.log 2>&1; \
	status=$$?; \
	cat $(COUPLED_BAD)/plain_slice.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL  no net of .* gains load from the context' $(COUPLED_BAD)/plain_slice.log
	@sed 's/^\(    - u_slice2 hda_slice + FIXED ( [0-9]* [0-9]* )\) FS ;$$/\1 N ;/' $(COUPLED_TOP_DIR)/a0/final.def \
	  > $(COUPLED_BAD)/unmirrored.def
	@grep -q '^    - u_slice2 hda_slice + FIXED ( [0-9]* [0-9]* ) N ;$$' $(COUPLED_BAD)/unmirrored.def
	@$(PYTHON_EXE) checks/timing/context_shapes.py top --top $(COUPLED_BAD)/unmirrored.def \
	  --slice $(COUPLED_SLICE_DEF) --lef $(TECH_LEF) --instances $(COUPLED_SLICES) \
	  --layers $(COUPLED_TOP_LAYERS) --out $(COUPLED_BAD)/unmirrored.shapes --map $(COUPLED_BAD)/unmirrored.map
	@CONTEXT_ODB=$(COUPLED_TOP_DIR)/a0/final.odb CONTEXT_SHAPES=$(COUPLED_BAD)/unmirrored.shapes \
	  CONTEXT_RULES=$(COUPLED_RULES) CONTEXT_SPEF=$(COUPLED_BAD)/unmirrored.spef \
	  CONTEXT_PLAIN_SPEF=$(COUPLED_BAD)/unmirrored.plain.spef \
	  timeout $(CHECKS_LIMIT) $(PNR_RUN) checks/timing/context_extract.tcl > $(COUPLED_BAD)/unmirrored.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|context extraction:)' $(COUPLED_BAD)/unmirrored.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL  [0-9]* of [0-9]* context shapes on M6 lie off the slices' $(COUPLED_BAD)/unmirrored.log && \
	  [ ! -e $(COUPLED_BAD)/unmirrored.spef ]
