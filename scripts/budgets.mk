# Port budgets of the sector in its four placed contexts, from the flat top in every mode at ss, tt and ff.
# Included at the end of scripts/checks.mk.

BUDGETS := $(CHECKS)/budgets
BUDGET_CONFIG := signoff/ctu_sector.toml
BUDGET_TOP_CONFIG := $(TOP_CONFIG)
BUDGET_MODES := func shift capture
BUDGET_CORNERS := ss tt ff

.PHONY: check-budgets test-check-budgets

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

# Bad inputs: a sector configuration with the spine output budget cut to 3.0 ns, one with a budget that is
# no pair of numbers, the ring cut off by a false path in func, and a missing parasitics file
test-check-budgets: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(TOP_NETLIST) $(TOP_SPEFS) $(SRAM_VIEWS)
	@mkdir -p $(TESTS)
	@sed -f tests/cases/tight_budget.sed signoff/ctu_sector.toml > $(TESTS)/tight_budget.toml
	@$(call expect_failure,$(CHECK_MAKE) check-budgets BUDGET_CONFIG=$(TESTS)/tight_budget.toml BUDGETS=$(TESTS)/budgets_tight \
	    BUDGET_MODES=func BUDGET_CORNERS=ss,$(TESTS)/budgets_tight.log,port budgets with mrg outputs cut to 3.0 ns,FAIL u_sector0 mrg func setup output: .* budget at most 3.0 ns)
	@sed -f tests/cases/unread_budget.sed signoff/ctu_sector.toml > $(TESTS)/unread_budget.toml
	@$(call expect_failure,$(CHECK_MAKE) check-budgets BUDGET_CONFIG=$(TESTS)/unread_budget.toml BUDGETS=$(TESTS)/budgets_unread,$(TESTS)/budgets_unread.log,port budgets with a budget in words,FAIL port budgets: .*tq_.*input_ns is not)
	@mkdir -p $(TESTS)/budget_constraints && cp constraints/*.sdc $(TESTS)/budget_constraints/ \
	    && sed -i -f tests/cases/untimed_ring.sed $(TESTS)/budget_constraints/ctu_top_func.sdc
	@$(call expect_failure,$(CHECK_MAKE) check-budgets CONSTRAINTS=$(TESTS)/budget_constraints BUDGETS=$(TESTS)/budgets_untimed \
	    BUDGET_MODES=func BUDGET_CORNERS=ff,$(TESTS)/budgets_untimed.log,port budgets with the ring untimed in func,FAIL u_sector1 ring func hold input: no path on trig_clk)
	@$(PYTHON) scripts/budget_table.py --sector $(BUDGET_CONFIG) --top $(BUDGET_TOP_CONFIG) --out $(TESTS)/budgets.tcl > /dev/null
	@$(call expect_failure,env MODE=func CORNER=ff BUDGET_TABLE=$(TESTS)/budgets.tcl REPORT=$(TESTS)/budgets_no_spef.rpt \
	    $(LEVEL_FILES) SECTOR_SPEF_ff=$(TESTS)/missing.spef $(PNR) scripts/budget_report.tcl,$(TESTS)/budgets_no_spef.log,port budgets without parasitics,FAIL port budgets ctu_top func ff: SECTOR_SPEF_ff: no file)
