# Hand-off views for chip integration: both levels' GDS and netlists, the sector's abstract and Liberty
# views, the extracted parasitics, the constraints by mode, the H-tree script, the port budgets and the
# flat timing reports
HANDOFF := $(BUILD)/handoff
TOP_ABSTRACT := $(BUILD)/ctu_top/abstract
VIEW_CORNERS := ss tt ff
TOP_ABSTRACT_VIEWS := $(TOP_ABSTRACT)/ctu_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/ctu_top_$(corner).lib)

.PHONY: handoff top-abstract

# Views of the top: a LEF abstract and a Liberty model for each corner, one session each
$(TOP_ABSTRACT)/abstract.sum: $(BUILD)/ctu_top/eco.def $(ctu_top_VIEW_FILES) FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_top/setup.tcl flow/ctu_top/abstract.tcl $(FLOW_LIB) $(ctu_top_SDC),$(PNR))

$(TOP_ABSTRACT_VIEWS) &: $(TOP_ABSTRACT)/abstract.sum
	for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(BUILD)/ctu_top VIEW_CORNER=$$corner \
	        $(call pnr_run,flow/ctu_top/abstract.tcl,$(TOP_ABSTRACT)/abstract_$$corner.log) || exit 1; \
	done

top-abstract: $(TOP_ABSTRACT_VIEWS)

handoff: $(BUILD)/ctu_sector/final/ctu_sector.gds $(TOP_FINAL)/ctu_top.gds $(SECTOR_SPEFS) $(TOP_SPEFS) \
        $(BUILD)/ctu_sector/abstract/ctu_sector.lef $(TOP_ABSTRACT_VIEWS) check-flat-timing
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ctu_sector $(HANDOFF)/ctu_top $(HANDOFF)/constraints $(HANDOFF)/reports
	cp $(BUILD)/ctu_sector/final/ctu_sector.gds $(BUILD)/ctu_sector/final/ctu_sector.v $(SECTOR_SPEFS) \
	    $(BUILD)/ctu_sector/abstract/ctu_sector.lef $(BUILD)/ctu_sector/abstract/ctu_sector_*.lib $(HANDOFF)/ctu_sector/
	cp $(TOP_FINAL)/ctu_top.gds $(TOP_FINAL)/ctu_top.v $(TOP_SPEFS) $(TOP_ABSTRACT_VIEWS) $(HANDOFF)/ctu_top/
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cp flow/ctu_top/clock.tcl $(HANDOFF)/ctu_top/htree.tcl
	cp signoff/ctu_sector.toml $(HANDOFF)/ctu_sector/port_budgets.toml
	cp $(CHECKS)/flat/*.rpt $(HANDOFF)/reports/
	@echo "hand-off views in $(HANDOFF)"
