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
TOP_SLICE_LIB ?= build/flow/slice/hda_slice_$(CORNER_SLOW).lib
TOP_SLICE_LIB_FAST ?= build/flow/slice/hda_slice_$(CORNER_FAST).lib
TOP_SLICE_GDS ?= build/flow/slice/final.gds
TOP_SLICE_SCAN ?= build/flow/slice/reports/scan_chains.rpt
TOP_FLOW       = $(wildcard flow/top/*.tcl) $(wildcard flow/common/*.tcl)
TOP_REVISIONS  = a0 b0

# Settings read by the layout scripts
export TOP_NETLIST
export TOP_SDC
export SLICE_LEF = $(TOP_SLICE_LEF)
export SLICE_LIB = $(TOP_SLICE_LIB)
export SLICE_LIB_FAST = $(TOP_SLICE_LIB_FAST)
export SLICE_SCAN_REPORT = $(TOP_SLICE_SCAN)
export TOP_PRIMARY_VT = $(PRIMARY_VT)

# Stage databases are kept, though pattern rules make them intermediate
TOP_STAGES = 1_floorplan 2_pdn 3_pins 4_place 5_cts 6_groute 7_route 8_eco 9_shift 10_vt final
.SECONDARY: $(foreach r,$(TOP_REVISIONS),$(foreach s,$(TOP_STAGES),$(foreach e,odb def v,$(TOP_DIR)/$(r)/$(s).$(e)))) \
            $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/final.spef)

# The tops' results follow the thread count, so it is pinned for every top
# stage, whatever the rest of the build runs at.
TOP_THREADS ?= 6
$(TOP_DIR)/%: private THREADS = $(TOP_THREADS)

# Each recipe sets the revision and the results folder from the target's path.
top_env = REVISION=$(notdir $(@D)) TOP_RESULTS=$(@D) THREADS=$(THREADS) \
          PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(PNR_HOOKS)

.PHONY: top-floorplan top-pdn top-pins top-place top-sources top-pictures top-check top-clean
.PHONY: top-cts top-route top-final top-gds
.PHONY: $(foreach r,$(TOP_REVISIONS),top-$(r)-floorplan top-$(r)-place top-$(r)-final)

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

$(TOP_DIR)/%/4_place.odb: $(TOP_DIR)/%/3_pins.odb $(TOP_SLICE_LIB) $(TOP_SLICE_SCAN)
	$(top_env) $(PNR_RUN) -log $(@D)/4_place.log flow/top/place.tcl

$(TOP_DIR)/%/5_cts.odb: $(TOP_DIR)/%/4_place.odb $(TOP_SLICE_LIB_FAST)
	$(top_env) $(PNR_RUN) -log $(@D)/5_cts.log flow/top/cts.tcl

$(TOP_DIR)/%/6_groute.odb: $(TOP_DIR)/%/5_cts.odb
	$(top_env) $(PNR_RUN) -log $(@D)/6_groute.log flow/top/global_route.tcl

$(TOP_DIR)/%/7_route.odb: $(TOP_DIR)/%/6_groute.odb
	$(top_env) $(PNR_RUN) -log $(@D)/7_route.log flow/top/detail_route.tcl

$(TOP_DIR)/%/8_eco.odb: $(TOP_DIR)/%/7_route.odb $(PNR_HOOKS)/routed_repair.tcl
	$(top_env) $(PNR_RUN) -log $(@D)/8_eco.log flow/top/eco.tcl

$(TOP_DIR)/%/9_shift.odb: $(TOP_DIR)/%/8_eco.odb $(PNR_HOOKS)/shift_repair.tcl constraints/hda_top.shift.sdc
	$(top_env) $(PNR_RUN) -log $(@D)/9_shift.log flow/top/shift.tcl

# Five sessions, each with one corner loaded
$(TOP_DIR)/%/10_vt.odb: $(TOP_DIR)/%/9_shift.odb
	for step in list measure choose check apply; do \
	  $(top_env) VT_STEP=$$step $(PNR_RUN) -log $(@D)/10_vt_$$step.log flow/top/vt_swap.tcl || exit 1; \
	done

$(TOP_DIR)/%/final.odb: $(TOP_DIR)/%/10_vt.odb
	$(top_env) $(PNR_RUN) -log $(@D)/final.log flow/top/final.tcl

# The layer file lists the LEFs relative to the DEF's folder, so it is
# written there.
$(TOP_DIR)/%/final.gds: $(TOP_DIR)/%/final.def $(TOP_SLICE_GDS) flow/common/merge_gds.py
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_SLICE_LEF) --reference-dir $(@D) \
	  > $(@D)/gds.log 2>&1
	$(PYTHON_EXE) flow/common/merge_gds.py --tech $(@D)/klayout.lyt --def $< --top hda_top \
	  --gds $(KIT_GDS) $(TOP_SLICE_GDS) --allow-empty 'fake.*' --out $@ \
	  >> $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

$(TOP_DIR)/%/power_sources.toml: $(TOP_DIR)/%/2_pdn.odb
	$(top_env) $(PNR_RUN) -log $(@D)/power_sources.log flow/top/sources.tcl

# ----------------------------------------------------------------------------
# Bump feed points for sign-off
# ----------------------------------------------------------------------------
# The sign-off configurations read the feed points from copies under signoff/,
# because they must load before any layout exists. The copies are checked
# against what the floorplan writes after each top run.
.PHONY: top-sources-check top-sources-check-bad top-sources-update

top-sources-check: top-sources
	@for rev in $(TOP_REVISIONS); do \
	  scripts/compare_sources.sh $(TOP_DIR)/$$rev/power_sources.toml signoff/hda_top_$$rev.sources.toml || exit 1; \
	done

# The check must reject a copy with one VDD point moved by 1 nm
top-sources-check-bad: $(TOP_DIR)/a0/power_sources.toml
	awk -F', ' 'BEGIN { OFS = ", " } !moved && $$1 ~ /\["M9"$$/ { $$2 = sprintf("%.3f", $$2 + 0.001); moved = 1 } { print }' \
	  signoff/hda_top_a0.sources.toml > $(TOP_DIR)/a0/moved_source.toml
	! cmp -s $(TOP_DIR)/a0/moved_source.toml signoff/hda_top_a0.sources.toml
	! scripts/compare_sources.sh $(TOP_DIR)/a0/power_sources.toml $(TOP_DIR)/a0/moved_source.toml

top-sources-update: top-sources
	for rev in $(TOP_REVISIONS); do cp $(TOP_DIR)/$$rev/power_sources.toml signoff/hda_top_$$rev.sources.toml; done

$(TOP_DIR)/%/1_floorplan.def: $(TOP_DIR)/%/1_floorplan.odb ;
$(TOP_DIR)/%/3_pins.def: $(TOP_DIR)/%/3_pins.odb ;
$(TOP_DIR)/%/4_place.def: $(TOP_DIR)/%/4_place.odb ;
$(TOP_DIR)/%/4_place.v: $(TOP_DIR)/%/4_place.odb ;
$(TOP_DIR)/%/final.def: $(TOP_DIR)/%/final.odb ;
$(TOP_DIR)/%/final.v: $(TOP_DIR)/%/final.odb ;
$(TOP_DIR)/%/final.spef: $(TOP_DIR)/%/final.odb ;

top-floorplan: $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/1_floorplan.odb)
top-pdn:       $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/2_pdn.odb)
top-pins:      $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/3_pins.odb)
top-place:     $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/4_place.odb)
top-sources:   $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/power_sources.toml)
top-cts:       $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/5_cts.odb)
top-route:     $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/7_route.odb)
top-final:     $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/final.odb)
top-gds:       $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/final.gds)

$(foreach r,$(TOP_REVISIONS),top-$(r)-floorplan): top-%-floorplan: $(TOP_DIR)/%/3_pins.odb
$(foreach r,$(TOP_REVISIONS),top-$(r)-place): top-%-place: $(TOP_DIR)/%/4_place.odb
$(foreach r,$(TOP_REVISIONS),top-$(r)-final): top-%-final: $(TOP_DIR)/%/final.gds

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(TOP_DIR)/hda_top_%.png: $(TOP_DIR)/%/final.def
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/picture.tcl > $(TOP_DIR)/$*/picture.log 2>&1
	convert $@ -colors 128 $@

top-pictures: $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/hda_top_$(r).png)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# Held against the placed layout of each revision, its utilization too.
top-check: $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)/4_place.def)
	@for r in $(TOP_REVISIONS); do \
	  CHECK_LEVEL=top_$$r CHECK_DEF=$(TOP_DIR)/$$r/4_place.def \
	    openroad -exit -no_splash flow/check_floorplan.tcl > $(TOP_DIR)/$$r/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|note|floorplan)' $(TOP_DIR)/$$r/check_floorplan.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

top-clean:
	rm -rf $(foreach r,$(TOP_REVISIONS),$(TOP_DIR)/$(r)) $(TOP_DIR)/hda_top_*.png
