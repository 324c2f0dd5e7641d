# Hand-off views for chip integration: both levels' GDS and netlists, the sector's abstract and Liberty
# views, the extracted parasitics, the constraints by mode, the H-tree script, the port budgets and the
# flat timing reports
HANDOFF := $(BUILD)/handoff
TOP_ABSTRACT := $(BUILD)/ctu_top/abstract
VIEW_CORNERS := ss tt ff
COMPARE_CORNERS := ss ff
TOP_ABSTRACT_VIEWS := $(TOP_ABSTRACT)/ctu_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/ctu_top_$(corner).lib)
LIBERTY_REPORTS := $(foreach corner,$(COMPARE_CORNERS),$(TOP_ABSTRACT)/liberty_compare_$(corner).rpt)

.PHONY: handoff top-abstract liberty-compare test-handoff

# Views of the top: a LEF abstract and a Liberty model for each corner, one session each
$(TOP_ABSTRACT)/abstract.sum: $(BUILD)/ctu_top/eco.def $(ctu_top_VIEW_FILES) FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_top/setup.tcl flow/ctu_top/abstract.tcl $(FLOW_LIB) $(ctu_top_SDC),$(PNR))

$(TOP_ABSTRACT_VIEWS) &: $(TOP_ABSTRACT)/abstract.sum
	for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(BUILD)/ctu_top VIEW_CORNER=$$corner \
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

handoff: $(BUILD)/ctu_sector/final/ctu_sector.gds $(TOP_FINAL)/ctu_top.gds $(SECTOR_SPEFS) $(TOP_SPEFS) \
        $(BUILD)/ctu_sector/abstract/ctu_sector.lef $(TOP_ABSTRACT_VIEWS) $(LIBERTY_REPORTS) check-flat-timing
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ctu_sector $(HANDOFF)/ctu_top $(HANDOFF)/constraints $(HANDOFF)/reports
	cp $(BUILD)/ctu_sector/final/ctu_sector.gds $(BUILD)/ctu_sector/final/ctu_sector.v $(SECTOR_SPEFS) \
	    $(BUILD)/ctu_sector/abstract/ctu_sector.lef $(BUILD)/ctu_sector/abstract/ctu_sector_*.lib $(HANDOFF)/ctu_sector/
	cp $(TOP_FINAL)/ctu_top.gds $(TOP_FINAL)/ctu_top.v $(TOP_SPEFS) $(TOP_ABSTRACT_VIEWS) $(HANDOFF)/ctu_top/
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cp flow/ctu_top/clock.tcl $(HANDOFF)/ctu_top/htree.tcl
	cp signoff/ctu_sector.toml $(HANDOFF)/ctu_sector/port_budgets.toml
	cp $(CHECKS)/flat/*.rpt $(LIBERTY_REPORTS) $(HANDOFF)/reports/
	@echo "hand-off views in $(HANDOFF)"
