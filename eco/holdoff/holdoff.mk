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
