# Hand-off views for chip integration: both levels' GDS and netlists, the sector's abstract and Liberty
# views, the extracted parasitics, the constraints by mode, the H-tree script, the port budgets and the
# flat timing reports
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: $(BUILD)/ctu_sector/final/ctu_sector.gds $(TOP_FINAL)/ctu_top.gds $(SECTOR_SPEFS) $(TOP_SPEFS) \
        $(BUILD)/ctu_sector/abstract/ctu_sector.lef check-flat-timing
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ctu_sector $(HANDOFF)/ctu_top $(HANDOFF)/constraints $(HANDOFF)/reports
	cp $(BUILD)/ctu_sector/final/ctu_sector.gds $(BUILD)/ctu_sector/final/ctu_sector.v $(SECTOR_SPEFS) \
	    $(BUILD)/ctu_sector/abstract/ctu_sector.lef $(BUILD)/ctu_sector/abstract/ctu_sector_*.lib $(HANDOFF)/ctu_sector/
	cp $(TOP_FINAL)/ctu_top.gds $(TOP_FINAL)/ctu_top.v $(TOP_SPEFS) $(HANDOFF)/ctu_top/
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cp flow/ctu_top/clock.tcl $(HANDOFF)/ctu_top/htree.tcl
	cp signoff/ctu_sector.toml $(HANDOFF)/ctu_sector/port_budgets.toml
	cp $(CHECKS)/flat/*.rpt $(HANDOFF)/reports/
	@echo "hand-off views in $(HANDOFF)"
