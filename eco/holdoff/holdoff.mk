# Release 1.4: the camera hold-off, an ECO on the routed top of release 1.3
# The RTL and testbench changes are patches, applied here to copies under build/, so that rtl/ and tb/ still
# build release 1.3 exactly.

HOLDOFF := $(BUILD)/ctu_top_holdoff
HOLDOFF_SRC := $(HOLDOFF)/src
HOLDOFF_PATCHES := eco/holdoff/rtl.patch eco/holdoff/tb.patch
HOLDOFF_RTL := $(addprefix $(HOLDOFF_SRC)/,$(ctu_top_RTL))
HOLDOFF_TB := $(HOLDOFF_SRC)/tb

.PHONY: holdoff-src

# Patched copies of rtl/ and tb/
$(HOLDOFF_SRC)/patch.sum: FORCE
	@$(call record_inputs,$(HOLDOFF_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)),patch -p1)

$(HOLDOFF_SRC)/applied: $(HOLDOFF_SRC)/patch.sum
	rm -rf $(HOLDOFF_SRC)/rtl $(HOLDOFF_SRC)/tb
	mkdir -p $(HOLDOFF_SRC)
	cp -r rtl tb $(HOLDOFF_SRC)/
	for patch in $(HOLDOFF_PATCHES); do \
	    patch -d $(HOLDOFF_SRC) -p1 --forward --no-backup-if-mismatch < $$patch > $(HOLDOFF_SRC)/patch.log 2>&1 \
	        || { cat $(HOLDOFF_SRC)/patch.log; exit 1; }; \
	done
	touch $@

$(HOLDOFF_RTL): $(HOLDOFF_SRC)/applied ;

holdoff-src: $(HOLDOFF_SRC)/applied

# Synthesis of the changed top, with the released top's script, constraints, macro views and settings
$(HOLDOFF)/synth.sum: $(HOLDOFF_SRC)/applied $(ctu_top_VIEW_FILES) FORCE
	@$(call record_inputs,$(HOLDOFF_RTL) $(ctu_top_SDC) $(ctu_top_MACRO_LIBS) $(SYNTH_SCRIPT),\
	    $(SYNTH) $(SLOW_LIB) $(ctu_top_BLACKBOXES) $(ctu_top_KEEP_MODULES))

$(HOLDOFF)/synth.v: $(HOLDOFF)/synth.sum
	LEVEL=ctu_top OUT_DIR=$(HOLDOFF) THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LIBS="$(ctu_top_MACRO_LIBS)" MACRO_LEFS="$(ctu_top_MACRO_LEFS)" BLACKBOXES="$(ctu_top_BLACKBOXES)" \
	KEEP_MODULES="$(ctu_top_KEEP_MODULES)" RTL_FILES="$(HOLDOFF_RTL)" SDC=$(ctu_top_SYNTH_SDC) \
	$(call synth_run,$(HOLDOFF)/synth.log)

# Netlist comparison: new and changed registers, the logic to copy, and what the ECO removes
HOLDOFF_LEFS := $(CELL_LEF) $(TOP_VIEWS)/$(SRAM_STORE).lef $(TOP_VIEWS)/$(SRAM_QUEUE).lef $(TOP_VIEWS)/ctu_sector.lef
$(HOLDOFF)/patch.tcl: $(HOLDOFF)/synth.v $(BUILD)/ctu_top/synth.v $(BUILD)/ctu_top/eco.def eco/holdoff/netlist_diff.py \
        scripts/netlist.py $(ctu_top_VIEW_FILES)
	$(PYTHON) eco/holdoff/netlist_diff.py --released $(BUILD)/ctu_top/synth.v --changed $(HOLDOFF)/synth.v \
	    --layout $(BUILD)/ctu_top/eco.v --layout-def $(BUILD)/ctu_top/eco.def --lef $(HOLDOFF_LEFS) \
	    --patch $@ > $(HOLDOFF)/netlist_diff.log 2>&1 || { cat $(HOLDOFF)/netlist_diff.log; rm -f $@; exit 1; }
	grep -v ' new \| changed ' $(HOLDOFF)/netlist_diff.log

.PHONY: holdoff-diff
holdoff-diff: $(HOLDOFF)/patch.tcl

# The ECO stage on the routed top of release 1.3, timed on the parasitics that sign-off's extractor gives it.
# The top's stage scripts read their views and the sector's fill keep-out through BUILD_DIR.
$(HOLDOFF)/views: | $(ctu_top_VIEW_FILES)
	mkdir -p $(HOLDOFF)
	ln -sfn ../ctu_top/views $@

$(HOLDOFF)/eco.sum: $(BUILD)/ctu_top/eco.def $(HOLDOFF)/patch.tcl $(SPEF_DIR)/ctu_top_ss.spef $(SPEF_DIR)/ctu_top_ff.spef FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_top/setup.tcl eco/holdoff/eco.tcl eco/holdoff/spef_filter.py \
	    $(FLOW_LIB) $(ECO_HOOKS) $(ctu_top_SDC),$(PNR))

$(HOLDOFF)/eco.odb $(HOLDOFF)/eco.def $(HOLDOFF)/eco.v &: $(HOLDOFF)/eco.sum | $(HOLDOFF)/views
	BUILD_DIR=$(HOLDOFF) START_DB=$(BUILD)/ctu_top/eco.odb START_SPEF_ss=$(SPEF_DIR)/ctu_top_ss.spef \
	    START_SPEF_ff=$(SPEF_DIR)/ctu_top_ff.spef $(call pnr_run,eco/holdoff/eco.tcl,$(HOLDOFF)/eco.log)

# Metal fill and GDS of the changed top, by the top's own script and recipe
$(HOLDOFF)/metal_fill.sum: $(HOLDOFF)/eco.def flow/metal_fill/ctu_top.json flow/metal_fill/keepout.tcl \
        $(BUILD)/ctu_sector/metal_fill_keepout.txt FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_top/setup.tcl flow/ctu_top/metal_fill.tcl $(FLOW_LIB),$(PNR))

$(HOLDOFF)/metal_fill.odb $(HOLDOFF)/metal_fill.def $(HOLDOFF)/metal_fill.v &: $(HOLDOFF)/metal_fill.sum | $(HOLDOFF)/views
	BUILD_DIR=$(HOLDOFF) $(call pnr_run,flow/ctu_top/metal_fill.tcl,$(HOLDOFF)/metal_fill.log)

HOLDOFF_FINAL := $(HOLDOFF)/final
$(HOLDOFF_FINAL)/ctu_top.gds $(HOLDOFF_FINAL)/ctu_top.def $(HOLDOFF_FINAL)/ctu_top.v &: $(HOLDOFF)/metal_fill.def $(SECTOR_GDS) \
        scripts/gds_pins.py scripts/gds_fill.py
	mkdir -p $(HOLDOFF_FINAL)
	cp $(HOLDOFF)/metal_fill.def $(HOLDOFF_FINAL)/ctu_top.def
	cp $(HOLDOFF)/metal_fill.v $(HOLDOFF_FINAL)/ctu_top.v
	$(call level_lyt,$(TECH_LEF) $(CELL_LEF) $(ctu_top_GDS_LEFS),$(HOLDOFF_FINAL)/ctu_top.lyt)
	$(call gds_run,$(HOLDOFF_FINAL)/ctu_top.lyt,$(HOLDOFF_FINAL)/ctu_top.def,ctu_top,$(KIT_GDS) $(ctu_top_GDS_FILES),$(HOLDOFF_FINAL)/ctu_top.gds,$(HOLDOFF_FINAL)/gds.log)
	$(call gds_fill_run,$(HOLDOFF_FINAL)/ctu_top.gds,$(HOLDOFF_FINAL)/ctu_top.def,$(HOLDOFF_FINAL)/gds.log)

.PHONY: holdoff
holdoff: $(HOLDOFF_FINAL)/ctu_top.gds
all: $(HOLDOFF_FINAL)/ctu_top.gds

# The [frozen] exceptions of the changed top's sign-off, from the ECO stage's record
.PHONY: holdoff-except check-holdoff-except
holdoff-except: $(HOLDOFF)/eco.def
	$(PYTHON) eco/holdoff/frozen_except.py $(HOLDOFF)/reports/eco_changes.rpt signoff/ctu_top_holdoff.toml

check-holdoff-except: $(HOLDOFF)/eco.def
	$(PYTHON) eco/holdoff/frozen_except.py --check $(HOLDOFF)/reports/eco_changes.rpt signoff/ctu_top_holdoff.toml

# Picture of the ECO for the documents: the spine of the changed top with the added logic highlighted.
# Highlighting needs OpenROAD's GUI, which draws offscreen here.
ECO_PICTURE_VIEWER := QT_QPA_PLATFORM=offscreen openroad -gui -no_splash
$(HOLDOFF)/added_cells.txt: $(HOLDOFF)/eco.def $(BUILD)/ctu_top/eco.def eco/holdoff/added_cells.py
	$(PYTHON) eco/holdoff/added_cells.py --released $(BUILD)/ctu_top/eco.def --changed $(HOLDOFF)/eco.def --out $@

doc/images/ctu_top_holdoff_eco.png: $(HOLDOFF)/added_cells.txt eco/holdoff/picture.tcl
	mkdir -p $(@D)
	printf 'source eco/holdoff/picture.tcl\nexit\n' > $(HOLDOFF)/picture_run.tcl
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(ctu_top_GDS_LEFS)" PICTURE_DEF=$(HOLDOFF)/eco.def PICTURE_PNG=$@ \
	    PICTURE_CELLS=$< $(ECO_PICTURE_VIEWER) $(HOLDOFF)/picture_run.tcl > $(HOLDOFF)/picture.log 2>&1 \
	    || { tail -n 3 $(HOLDOFF)/picture.log; exit 1; }
	grep '^picture: ' $(HOLDOFF)/picture.log

pictures: doc/images/ctu_top_holdoff_eco.png
