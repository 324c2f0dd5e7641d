# Hand-off views for chip integration: GDS, LEF, Liberty, netlist and SPEF of both levels, the constraints
# by mode, the H-tree script, the port budgets and the reports of the checks. Included after checks.mk.

HANDOFF := $(BUILD)/handoff
TOP_ABSTRACT := $(BUILD)/ctu_top/abstract
VIEW_CORNERS := ss tt ff
COMPARE_CORNERS := ss ff

SECTOR_VIEWS := $(BUILD)/ctu_sector/abstract/ctu_sector.lef \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/ctu_sector/abstract/ctu_sector_$(corner).lib)
TOP_ABSTRACT_VIEWS := $(TOP_ABSTRACT)/ctu_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/ctu_top_$(corner).lib)
SECTOR_HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(SPEF_DIR)/ctu_sector_$(corner).spef)
TOP_HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(SPEF_DIR)/ctu_top_$(corner).spef)
LIBERTY_REPORTS := $(foreach corner,$(COMPARE_CORNERS),$(TOP_ABSTRACT)/liberty_compare_$(corner).rpt)
TOP_TABLES := $(TOP_ABSTRACT)/pins.txt $(TOP_ABSTRACT)/pins.rst $(BUILD)/ctu_top/port_budgets.rst

.PHONY: handoff top-abstract liberty-compare test-handoff

# Views of the top: a LEF abstract and a Liberty model for each corner, one session each
$(TOP_ABSTRACT)/abstract.sum: $(BUILD)/ctu_top/eco.def $(ctu_top_VIEW_FILES) $(TOP_HANDOFF_SPEFS) FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_top/setup.tcl flow/ctu_top/abstract.tcl $(FLOW_LIB) $(ctu_top_SDC),$(PNR))

$(TOP_ABSTRACT_VIEWS) &: $(TOP_ABSTRACT)/abstract.sum
	for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(BUILD)/ctu_top VIEW_CORNER=$$corner VIEW_SPEF=$(SPEF_DIR)/ctu_top_$$corner.spef \
	        $(call pnr_run,flow/ctu_top/abstract.tcl,$(TOP_ABSTRACT)/abstract_$$corner.log) || exit 1; \
	done

top-abstract: $(TOP_ABSTRACT_VIEWS)

# The top's model against flat timing of its ports
# The flat figures are kept apart, so that a model can be judged again without the flat session.
$(TOP_ABSTRACT)/flat_ports_%.txt: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(TOP_NETLIST) $(TOP_SPEFS) $(SRAM_VIEWS) \
        scripts/liberty_compare.tcl scripts/flat_design.tcl
	mkdir -p $(@D)
	CORNER=$* SIDE=flat TABLE=$@ $(LEVEL_FILES) $(call pnr_run,scripts/liberty_compare.tcl,$(basename $@).log) \
	    || { tail -n 3 $(basename $@).log; exit 1; }

# $(call liberty_compare,CORNER,LIBERTY,REPORT)
liberty_compare = CORNER=$(1) SIDE=model TABLE=$(TOP_ABSTRACT)/flat_ports_$(1).txt LIBERTY=$(2) REPORT=$(3) \
    $(LEVEL_FILES) $(call pnr_run,scripts/liberty_compare.tcl,$(basename $(3)).log); status=$$?; \
    grep -E '^(PASS|FAIL) ' $(basename $(3)).log; \
    grep -q '^PASS liberty compare' $(basename $(3)).log && [ $$status -eq 0 ]

$(TOP_ABSTRACT)/liberty_compare_%.rpt: $(TOP_ABSTRACT)/flat_ports_%.txt $(TOP_ABSTRACT)/ctu_top_%.lib
	$(call liberty_compare,$*,$(TOP_ABSTRACT)/ctu_top_$*.lib,$@)

liberty-compare: $(LIBERTY_REPORTS)

# The comparison must refuse a model whose daq_valid arcs are 20% slow
test-handoff: $(TOP_ABSTRACT)/flat_ports_ss.txt $(TOP_ABSTRACT)/ctu_top_ss.lib
	@mkdir -p $(TESTS)
	@$(PYTHON) tests/cases/scale_liberty_arc.py $(TOP_ABSTRACT)/ctu_top_ss.lib $(TESTS)/slow_daq_valid.lib daq_valid 1.2
	@$(call expect_failure,{ $(call liberty_compare,ss,$(TESTS)/slow_daq_valid.lib,$(TESTS)/slow_daq_valid.rpt); },$(TESTS)/slow_daq_valid.out,liberty compare with slow daq_valid arcs,FAIL daq_out max: model +)

# Tables of the top's pins and of each level's port budgets
$(TOP_ABSTRACT)/pins.txt $(TOP_ABSTRACT)/pins.rst &: $(TOP_ABSTRACT)/ctu_top.lef scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $< --macro ctu_top --list $(TOP_ABSTRACT)/pins.txt --summary $(TOP_ABSTRACT)/pins.rst

$(BUILD)/%/port_budgets.rst: signoff/%.toml scripts/budget_rst.py $(wildcard signoff/*.limits.toml)
	mkdir -p $(@D)
	$(PYTHON) scripts/budget_rst.py $< --out $@

# Hold-buffer share of each level, as its check prints it
$(CHECKS)/hold/hold_share.txt: $(SECTOR_NETLIST) $(TOP_NETLIST) $(BUILD)/ctu_sector/floorplan.v $(BUILD)/ctu_top/floorplan.v \
        scripts/hold_share.py
	mkdir -p $(@D)
	{ $(CHECK_MAKE) -s check-hold-sector && $(CHECK_MAKE) -s check-hold-top; } > $@ || { cat $@; rm -f $@; exit 1; }

# Clock reports of both levels with their verdicts. A miss of a clock limit is an open item of the release
# (signoff/pending) and goes into the hand-off as it stands, so the hand-off goes on from the best layout; a
# report that did not reach its verdict stops it.
CLOCK_LOGS = $(foreach level,ctu_sector ctu_top,$(foreach mode,$(call level_modes,$(level)),\
    $(foreach corner,$(CLOCK_CORNERS),$(CHECKS)/clock/$(level)_$(mode)_$(corner).log)))
CLOCK_REPORTS = $(CLOCK_LOGS:.log=.rpt)
$(CHECKS)/clock/summary.txt: FORCE
	mkdir -p $(@D) && rm -f $(CLOCK_LOGS) $@
	-$(CHECK_MAKE) -k check-clock-sector check-clock-top > $(CHECKS)/clock/checks.log 2>&1
	for log in $(CLOCK_LOGS); do \
	    grep -Eq '^(PASS clock report|FAIL clock report .*items failed)' $$log || { echo "no verdict in $$log"; exit 1; }; \
	done
	grep -E '^(clock|tap|PASS|FAIL) ' $(CLOCK_LOGS) | sed 's|^$(CHECKS)/clock/||' > $@
	@grep -E '(PASS|FAIL) clock report' $@

# The hand-off folder, filled afresh from the views and reports above
handoff: $(BUILD)/ctu_sector/final/ctu_sector.gds $(TOP_FINAL)/ctu_top.gds $(SECTOR_VIEWS) $(TOP_ABSTRACT_VIEWS) \
        $(SECTOR_HANDOFF_SPEFS) $(TOP_HANDOFF_SPEFS) $(LIBERTY_REPORTS) $(TOP_TABLES) $(BUILD)/ctu_sector/port_budgets.rst \
        $(CHECKS)/hold/hold_share.txt $(CHECKS)/clock/summary.txt check-budgets check-flat-timing check-flat-timing-fill
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ctu_sector $(HANDOFF)/ctu_top $(HANDOFF)/constraints $(HANDOFF)/reports/liberty \
	    $(HANDOFF)/reports/flat $(HANDOFF)/reports/flat_fill $(HANDOFF)/reports/clock $(HANDOFF)/reports/hold \
	    $(HANDOFF)/reports/fill
	cp $(BUILD)/ctu_sector/final/ctu_sector.gds $(BUILD)/ctu_sector/final/ctu_sector.v $(SECTOR_VIEWS) \
	    $(SECTOR_HANDOFF_SPEFS) $(BUILD)/ctu_sector/port_budgets.rst $(HANDOFF)/ctu_sector/
	cp $(TOP_FINAL)/ctu_top.gds $(TOP_FINAL)/ctu_top.v $(TOP_ABSTRACT_VIEWS) $(TOP_HANDOFF_SPEFS) $(TOP_TABLES) \
	    $(HANDOFF)/ctu_top/
	cp flow/ctu_top/clock.tcl $(HANDOFF)/ctu_top/htree.tcl
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cp $(LIBERTY_REPORTS) $(HANDOFF)/reports/liberty/
	cp $(CHECKS)/flat/*.rpt $(HANDOFF)/reports/flat/
	cp $(FILL_CHECKS)/flat/*.rpt $(HANDOFF)/reports/flat_fill/
	cp $(BUILD)/ctu_sector/reports/metal_fill.rpt $(HANDOFF)/reports/fill/ctu_sector.rpt
	cp $(BUILD)/ctu_top/reports/metal_fill.rpt $(HANDOFF)/reports/fill/ctu_top.rpt
	cp $(CLOCK_REPORTS) $(CHECKS)/clock/ctu_sector_hold_buffers.rpt $(CHECKS)/clock/ctu_top_hold_buffers.rpt \
	    $(CHECKS)/clock/summary.txt $(HANDOFF)/reports/clock/
	cp $(CHECKS)/hold/hold_share.txt $(HANDOFF)/reports/hold/
	cp -r $(CHECKS)/budgets $(HANDOFF)/reports/budgets
	@echo "hand-off views in $(HANDOFF)"
