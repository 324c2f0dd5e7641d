# Ashikaga-CTU build: synthesis and layout of each level from the committed files

include tools/tools.mk
-include model/model.mk

BUILD := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME THREADS

KIT_LEF_DIR := $(FLOW_HOME)/platforms/sky130hd/lef
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF := $(KIT_LEF_DIR)/sky130_fd_sc_hd.tlef
CELL_LEF := $(KIT_LEF_DIR)/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) $(LAYOUT_HOOKS)

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: crosstalk-eco-sector crosstalk-spacing-sector crosstalk-paths-sector signoff all sector synth floorplan place cts route gds abstract ci ci-flow equiv check-floorplan test-check-floorplan pictures clean FORCE

# Sector partition
ctu_sector_RTL := \
    rtl/ctu_clock_gate.sv \
    rtl/ctu_sync.sv \
    rtl/ctu_link_fifo.sv \
    rtl/ctu_delay_add.sv \
    rtl/ctu_merge_node.sv \
    rtl/ctu_sector_merge.sv \
    rtl/ctu_tag_fanout.sv \
    rtl/ctu_ring_node.sv \
    rtl/ctu_sector.sv
ctu_sector_SDC := constraints/ctu_sector_func.sdc constraints/ctu_sector_shift.sdc constraints/ctu_sector_capture.sdc \
    constraints/ctu_sector_common.sdc
ctu_sector_SYNTH_SDC := constraints/ctu_sector_func.sdc
ctu_sector_BLACKBOXES :=
ctu_sector_MACRO_LIBS :=
ctu_sector_MACRO_LEFS :=
ctu_sector_KEEP_MODULES :=

all: sector
# The sector alone, with the views that the top reads; the stage targets below also build the top's stages
sector: $(BUILD)/ctu_sector/final/ctu_sector.gds $(BUILD)/ctu_sector/abstract/ctu_sector.lef

synth: $(BUILD)/ctu_sector/synth.v
floorplan: $(BUILD)/ctu_sector/floorplan.def
place: $(BUILD)/ctu_sector/place.def
cts: $(BUILD)/ctu_sector/clock.def
route: $(BUILD)/ctu_sector/route.def
eco: $(BUILD)/ctu_sector/eco.def
abstract: $(BUILD)/ctu_sector/abstract/ctu_sector.lef

# The top's own flow adds its level and its targets to 'all'
-include flow/ctu_top/block.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/crosstalk_eco.mk
include eco/holdoff/holdoff.mk
include eco/holdoff/checks.mk

# Content stamps
# Each stage leaves its database in build/LEVEL/ and runs again only when the content of its inputs changes.
# $(call record_inputs,FILES,WORDS) writes the sha256 sums of FILES and the tool words to $@, and leaves $@
# untouched when they are the same as before, so that only a real change reaches the rules that read it.
record_inputs = mkdir -p $(@D) && { echo '$(strip $(2))'; sha256sum $(1); } > $@.new && \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(BUILD)/%/synth.sum: FORCE
	@$(call record_inputs,$($*_RTL) $($*_SDC) $($*_MACRO_LIBS) $(SYNTH_SCRIPT),\
	    $(SYNTH) $(SLOW_LIB) $($*_BLACKBOXES) $($*_KEEP_MODULES))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	LEVEL=$* OUT_DIR=$(BUILD)/$* THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LIBS="$($*_MACRO_LIBS)" MACRO_LEFS="$($*_MACRO_LEFS)" BLACKBOXES="$($*_BLACKBOXES)" \
	KEEP_MODULES="$($*_KEEP_MODULES)" RTL_FILES="$($*_RTL)" SDC=$($*_SYNTH_SDC) \
	$(call synth_run,$(BUILD)/$*/synth.log)

# Layout stages
# $(call layout_stage,STAGE,PREVIOUS,PREVIOUS_RESULT) runs flow/LEVEL/STAGE.tcl on the result of the stage before.
# A stage writes its database, DEF and netlist in that order, so the database follows the DEF. With both as
# targets of one pattern rule, make ran a stage again when one run asked for the DEF and then the database.
define layout_stage
$(BUILD)/%/$(1).sum: $(BUILD)/%/$(3) FORCE
	@$$(call record_inputs,$$(filter-out FORCE,$$^) flow/$$*/setup.tcl flow/$$*/$(1).tcl $$(FLOW_LIB) $$($$*_SDC),$$(PNR))

$(BUILD)/%/$(1).def: $(BUILD)/%/$(1).sum
	BUILD_DIR=$(BUILD)/$$* $$(call pnr_run,flow/$$*/$(1).tcl,$(BUILD)/$$*/$(1).log)

$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).def ;
endef
$(eval $(call layout_stage,floorplan,synth,synth.v))
$(eval $(call layout_stage,place,floorplan,floorplan.def))
$(eval $(call layout_stage,clock,place,place.def))
$(eval $(call layout_stage,route,clock,clock.def))
$(eval $(call layout_stage,eco,route,route.def))

# Metal fill of a routed level: the ECO stage's layout with fill shapes by the level's rules in flow/metal_fill,
# clear of its clock and link wires. The sector also lists its kept met4 wires for the top's met5 fill.
$(BUILD)/%/metal_fill.sum: $(BUILD)/%/eco.def flow/metal_fill/%.json flow/metal_fill/keepout.tcl FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/$*/setup.tcl flow/$*/metal_fill.tcl $(FLOW_LIB),$(PNR))

$(BUILD)/%/metal_fill.odb $(BUILD)/%/metal_fill.def $(BUILD)/%/metal_fill.v: $(BUILD)/%/metal_fill.sum
	BUILD_DIR=$(BUILD)/$* $(call pnr_run,flow/$*/metal_fill.tcl,$(BUILD)/$*/metal_fill.log)

$(BUILD)/ctu_sector/metal_fill_keepout.txt: $(BUILD)/ctu_sector/metal_fill.def ;

# GDS of a routed level: the DEF of its metal fill stage streamed with the kit's cells and LEVEL_GDS_FILES
# (macros, with their LEVEL_GDS_LEFS), then its pins copied onto drawn metal and its fill
# moved into the top cell. The run-time copy of the kit's
# .lyt names the LEFs and maps the DEF's fill to the kit's fill layers (datatype 28), for which the stock
# file has no entry.
KIT_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
KIT_LYT := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
FILL_LAYERS := 'li1.FILL : 56/28';'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'
# $(call gds_fill_run,GDS,DEF,LOG) moves the fill into the top cell and holds it to the DEF's FILLS
gds_fill_run = klayout -zz -rd gds=$(1) -rd def_file=$(2) -r scripts/gds_fill.py >> $(3) 2>&1 || { tail -n 3 $(3); exit 1; }
# $(call level_lyt,LEFS,OUT)
level_lyt = sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(1),<lef-files>$(lef)</lef-files>)|' \
    -e "/'met1.drawing : /s|)</layer-map>|;$(FILL_LAYERS))</layer-map>|" $(KIT_LYT) > $(2)
define gds_stage
$(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v &: $(BUILD)/$(1)/metal_fill.def scripts/gds_pins.py \
        scripts/gds_fill.py
	mkdir -p $(BUILD)/$(1)/final
	cp $(BUILD)/$(1)/metal_fill.def $(BUILD)/$(1)/final/$(1).def
	cp $(BUILD)/$(1)/metal_fill.v $(BUILD)/$(1)/final/$(1).v
	$(call level_lyt,$(TECH_LEF) $(CELL_LEF) $($(1)_GDS_LEFS),$(BUILD)/$(1)/final/$(1).lyt)
	$(call gds_run,$(BUILD)/$(1)/final/$(1).lyt,$(BUILD)/$(1)/final/$(1).def,$(1),$(KIT_GDS) $($(1)_GDS_FILES),$(BUILD)/$(1)/final/$(1).gds,$(BUILD)/$(1)/final/gds.log)
	$(call gds_fill_run,$(BUILD)/$(1)/final/$(1).gds,$(BUILD)/$(1)/final/$(1).def,$(BUILD)/$(1)/final/gds.log)
endef
$(eval $(call gds_stage,ctu_sector))
gds: $(BUILD)/ctu_sector/final/ctu_sector.gds

# Views of the sector for the top: a LEF abstract and a Liberty model for each corner, one session each
SECTOR_ABSTRACT := $(BUILD)/ctu_sector/abstract
SECTOR_VIEW_SPEFS := $(foreach corner,ss tt ff,$(BUILD)/checks/spef/ctu_sector_$(corner).spef)
$(SECTOR_ABSTRACT)/abstract.sum: $(BUILD)/ctu_sector/eco.def $(SECTOR_VIEW_SPEFS) FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_sector/setup.tcl flow/ctu_sector/abstract.tcl $(FLOW_LIB) $(ctu_sector_SDC),$(PNR))

$(SECTOR_ABSTRACT)/ctu_sector.lef $(SECTOR_ABSTRACT)/ctu_sector_ss.lib $(SECTOR_ABSTRACT)/ctu_sector_tt.lib $(SECTOR_ABSTRACT)/ctu_sector_ff.lib &: \
        $(SECTOR_ABSTRACT)/abstract.sum
	for corner in ss tt ff; do \
	    BUILD_DIR=$(BUILD)/ctu_sector VIEW_MODE=func VIEW_CORNER=$$corner VIEW_SPEF=$(BUILD)/checks/spef/ctu_sector_$$corner.spef \
	        $(call pnr_run,flow/ctu_sector/abstract.tcl,$(SECTOR_ABSTRACT)/abstract_$$corner.log) || exit 1; \
	done

# Release sign-off: every level from the committed files to GDS with the hold-off ECO on the released top, the
# sign-off command on each, and the project's own checks on both tops. All of them run even where one fails,
# and open items stand in signoff/pending.
# The current density check reads the IR currents of the sign-off runs.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: all $(HOLDOFF_LAYOUT)
	status=0; \
	signoff run signoff/ctu_sector.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ctu_top.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ctu_top_holdoff.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks check-supply-feeds check-current-density check-clock-rms test-checks test-supply-feeds \
	    test-current-density test-clock-rms test-check-floorplan liberty-compare test-handoff \
	    check-chip-constraints test-chip-constraints check-crosstalk test-crosstalk check-window-density \
	    test-window-density check-power-review test-check-power-review check-reset-split test-check-reset-split \
	    || status=1; \
	$(MAKE) -k checks-holdoff test-checks-holdoff || status=1; \
	exit $$status

# Landing check: the benches and constraints of both levels and of the changed top's RTL, and the sector's
# flow below
ci: ci-flow $(BUILD)/ctu_top/synth.v holdoff-src
	signoff run signoff/ctu_sector.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/ctu_top.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/ctu_top_holdoff.toml --only lock,design,bench,mutants
	$(MAKE) check-event-wrap check-power-review check-reset-split
	signoff run signoff/ctu_sector.toml --early $(BUILD)/ctu_sector/place.def
	signoff run signoff/ctu_top.toml --early $(BUILD)/ctu_top/synth.v

# CI: the sector through placement, held to its constraints in every mode, its floorplan and its chains
ci-flow: $(BUILD)/ctu_sector/place.def
	BUILD_DIR=$(BUILD)/ctu_sector MODE_SDC=constraints/ctu_sector_func.sdc \
	    $(call pnr_run,flow/ctu_sector/check.tcl,$(BUILD)/ctu_sector/check_func.log)
	BUILD_DIR=$(BUILD)/ctu_sector MODE_SDC=constraints/ctu_sector_shift.sdc \
	    $(call pnr_run,flow/ctu_sector/check.tcl,$(BUILD)/ctu_sector/check_shift.log)
	BUILD_DIR=$(BUILD)/ctu_sector MODE_SDC=constraints/ctu_sector_capture.sdc \
	    $(call pnr_run,flow/ctu_sector/check.tcl,$(BUILD)/ctu_sector/check_capture.log)
	$(MAKE) check-floorplan equiv

# Equivalence of the placed sector, with its scan chains, against the RTL
equiv: $(BUILD)/ctu_sector/place.def
	$(call equiv_run,ctu_sector,$(BUILD)/ctu_sector/place.v,$(addprefix $(CURDIR)/,$(ctu_sector_RTL)),$(BUILD)/ctu_sector/stages,$(realpath $(BUILD))/ctu_sector/equiv)

# Floorplan and scan targets of the placed sector
check-floorplan: $(BUILD)/ctu_sector/place.def
	BUILD_DIR=$(BUILD)/ctu_sector $(call pnr_run,scripts/check_floorplan.tcl,$(BUILD)/ctu_sector/check_floorplan.log) \
	    || { cat $(BUILD)/ctu_sector/check_floorplan.log; exit 1; }
	@tail -n 3 $(BUILD)/ctu_sector/check_floorplan.log

# The check must refuse a placed sector whose trg_data[0] pin was moved to the north edge
test-check-floorplan: $(BUILD)/ctu_sector/place.def
	mkdir -p $(BUILD)/ctu_sector/tests
	BUILD_DIR=$(BUILD)/ctu_sector $(call pnr_run,tests/cases/ctu_sector_moved_pin.tcl,$(BUILD)/ctu_sector/tests/moved_pin.log)
	if BUILD_DIR=$(BUILD)/ctu_sector PLACED_DEF=$(BUILD)/ctu_sector/tests/moved_pin.def \
	    $(call pnr_run,scripts/check_floorplan.tcl,$(BUILD)/ctu_sector/tests/check_moved_pin.log); then \
	    echo "check_floorplan passed a moved pin"; exit 1; fi
	grep "FAIL.*trg_data\[0\]" $(BUILD)/ctu_sector/tests/check_moved_pin.log

# Pictures of the placed layouts
pictures: $(BUILD)/ctu_sector/place.def
	$(call viewer_run,source flow/lib/picture.tcl; save_layout_picture $(TECH_LEF) $(CELL_LEF) $< $(BUILD)/ctu_sector/place.png,$(BUILD)/ctu_sector/picture.log)

clean:
	rm -rf $(BUILD)/ctu_sector
