# Port budgets of the sector in its four placed contexts, from the flat top in every mode at ss and ff.
# Included at the end of scripts/checks.mk.

BUDGETS := $(CHECKS)/budgets
BUDGET_CONFIG := signoff/ctu_sector.toml
BUDGET_TOP_CONFIG := signoff/ctu_top.toml
BUDGET_MODES := func shift capture
BUDGET_CORNERS := ss ff

.PHONY: check-budgets

check-budgets: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(TOP_NETLIST) $(TOP_SPEFS) $(SRAM_VIEWS)
	@mkdir -p $(BUDGETS)
	@$(PYTHON) scripts/budget_table.py --sector $(BUDGET_CONFIG) --top $(BUDGET_TOP_CONFIG) --out $(BUDGETS)/budgets.tcl
	@summary=$(BUDGETS)/port_budgets.rpt; failed=""; \
	echo "port budgets of $(BUDGET_CONFIG) in the flat top, layouts $(SECTOR_NETLIST) and $(TOP_NETLIST)" > $$summary; \
	for mode in $(BUDGET_MODES); do for corner in $(BUDGET_CORNERS); do \
	    name=$(BUDGETS)/ctu_top_$${mode}_$${corner}; \
	    MODE=$$mode CORNER=$$corner BUDGET_TABLE=$(BUDGETS)/budgets.tcl REPORT=$$name.rpt $(LEVEL_FILES) \
	        $(call pnr_run,scripts/budget_report.tcl,$$name.log); \
	    grep -E '^(budget|PASS|FAIL|UNTIMED|NOTE) ' $$name.log; \
	    if [ -f $$name.rpt ]; then cat $$name.rpt >> $$summary; else echo "$$mode $$corner: no report" >> $$summary; fi; \
	    grep -E '^(PASS|FAIL) port budgets ' $$name.log >> $$summary; \
	    grep -q "^PASS port budgets ctu_top $$mode $$corner$$" $$name.log || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "FAIL port budgets:$$failed" | tee -a $$summary; exit 1; fi; \
	echo "PASS port budgets: $(BUDGET_MODES) at $(BUDGET_CORNERS)" | tee -a $$summary
