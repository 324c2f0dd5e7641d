# Hand-off views for chip integration: GDS, LEF, Liberty, netlist and SPEF of both levels, the constraints
# by mode, the H-tree script, the port budgets and the reports of the checks. Included after checks.mk.

HANDOFF := $(BUILD)/handoff
TOP_ABSTRACT := $(TOP_DIR)/abstract
VIEW_CORNERS := ss tt ff
MODEL_MODES := func shift capture
COMPARE_CORNERS := ss tt ff

SECTOR_VIEWS := $(BUILD)/ctu_sector/abstract/ctu_sector.lef \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/ctu_sector/abstract/ctu_sector_$(corner).lib)
TOP_ABSTRACT_VIEWS := $(TOP_ABSTRACT)/ctu_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/ctu_top_$(corner).lib)
SECTOR_HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(SECTOR_SPEF_DIR)/ctu_sector_$(corner).spef)
TOP_HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(SPEF_DIR)/ctu_top_$(corner).spef)
LIBERTY_REPORTS := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(COMPARE_CORNERS),$(TOP_ABSTRACT)/liberty_compare_$(mode)_$(corner).rpt))
TOP_TABLES := $(TOP_ABSTRACT)/pins.txt $(TOP_ABSTRACT)/pins.rst $(BUILD)/$(TOP_NAME)/port_budgets.rst

.PHONY: handoff handoff-views top-abstract liberty-compare test-handoff check-chip-constraints test-chip-constraints

# Views of the top: a LEF abstract and a Liberty model for each corner, one session each
$(TOP_ABSTRACT)/abstract.sum: $(TOP_DIR)/eco.def $(ctu_top_VIEW_FILES) $(TOP_HANDOFF_SPEFS) FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_top/setup.tcl flow/ctu_top/abstract.tcl $(FLOW_LIB) $(ctu_top_SDC),$(PNR))

$(TOP_ABSTRACT_VIEWS) &: $(TOP_ABSTRACT)/abstract.sum
	for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(TOP_DIR) VIEW_MODE=func VIEW_CORNER=$$corner VIEW_SPEF=$(SPEF_DIR)/ctu_top_$$corner.spef \
	        $(call pnr_run,flow/ctu_top/abstract.tcl,$(TOP_ABSTRACT)/abstract_$$corner.log) || exit 1; \
	done

# Test-mode models
# The chip times its chains and scan_en too, so the top has a Liberty model of shift and one of capture at each
# corner, one session each. scan_en reaches every scan flop and clock gate in the sectors, whose func views hold
# it low and carry no check on it, so the sector has views of the test modes as well, which only the top's model
# sessions read.
TEST_MODES := shift capture
SECTOR_MODE_VIEWS := $(foreach mode,$(TEST_MODES),$(foreach corner,$(VIEW_CORNERS),ctu_sector_$(mode)_$(corner).lib))
TOP_MODE_VIEWS := $(foreach mode,$(TEST_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/ctu_top_$(mode)_$(corner).lib))

$(BUILD)/ctu_sector/abstract/modes.sum: $(BUILD)/ctu_sector/eco.def $(SECTOR_HANDOFF_SPEFS) FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_sector/setup.tcl flow/ctu_sector/abstract.tcl $(FLOW_LIB) $(ctu_sector_SDC),$(PNR))

$(addprefix $(BUILD)/ctu_sector/abstract/,$(SECTOR_MODE_VIEWS)) &: $(BUILD)/ctu_sector/abstract/modes.sum
	for mode in $(TEST_MODES); do for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(BUILD)/ctu_sector VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SPEF=$(SECTOR_SPEF_DIR)/ctu_sector_$$corner.spef \
	        $(call pnr_run,flow/ctu_sector/abstract.tcl,$(BUILD)/ctu_sector/abstract/abstract_$${mode}_$$corner.log) || exit 1; \
	done; done

$(TOP_ABSTRACT)/modes.sum: $(TOP_DIR)/eco.def $(ctu_top_VIEW_FILES) $(addprefix $(TOP_VIEWS)/,$(SECTOR_MODE_VIEWS)) \
        $(TOP_HANDOFF_SPEFS) FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_top/setup.tcl flow/ctu_top/abstract.tcl $(FLOW_LIB) $(ctu_top_SDC),$(PNR))

$(TOP_MODE_VIEWS) &: $(TOP_ABSTRACT)/modes.sum
	for mode in $(TEST_MODES); do for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(TOP_DIR) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SPEF=$(SPEF_DIR)/ctu_top_$$corner.spef \
	        $(call pnr_run,flow/ctu_top/abstract.tcl,$(TOP_ABSTRACT)/abstract_$${mode}_$$corner.log) || exit 1; \
	done; done

top-abstract: $(TOP_ABSTRACT_VIEWS) $(TOP_MODE_VIEWS)

# The top's models against flat timing of its ports, in each mode at each corner
# The flat figures are kept apart, so that a model can be judged again without the flat session. A table or
# report is named by its mode and corner (flat_ports_shift_ss.txt).
table_mode = $(firstword $(subst _, ,$(1)))
table_corner = $(lastword $(subst _, ,$(1)))
$(TOP_ABSTRACT)/flat_ports_%.txt: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(TOP_NETLIST) $(TOP_SPEFS) $(SRAM_VIEWS) \
        scripts/liberty_compare.tcl scripts/flat_design.tcl
	mkdir -p $(@D)
	MODE=$(call table_mode,$*) CORNER=$(call table_corner,$*) SIDE=flat TABLE=$@ $(LEVEL_FILES) \
	    $(call pnr_run,scripts/liberty_compare.tcl,$(basename $@).log) || { tail -n 3 $(basename $@).log; exit 1; }

# $(call liberty_compare,MODE,CORNER,LIBERTY,REPORT)
liberty_compare = MODE=$(1) CORNER=$(2) SIDE=model TABLE=$(TOP_ABSTRACT)/flat_ports_$(1)_$(2).txt LIBERTY=$(3) REPORT=$(4) \
    $(LEVEL_FILES) $(call pnr_run,scripts/liberty_compare.tcl,$(basename $(4)).log); status=$$?; \
    grep -E '^(PASS|FAIL) ' $(basename $(4)).log; \
    grep -q '^PASS liberty compare' $(basename $(4)).log && [ $$status -eq 0 ]

# $(call top_model,MODE,CORNER): the func models keep their names without the mode
top_model = $(TOP_ABSTRACT)/ctu_top_$(if $(filter func,$(1)),,$(1)_)$(2).lib
define compare_rule
$(TOP_ABSTRACT)/liberty_compare_$(1)_$(2).rpt: $(TOP_ABSTRACT)/flat_ports_$(1)_$(2).txt $(call top_model,$(1),$(2))
	$$(call liberty_compare,$(1),$(2),$(call top_model,$(1),$(2)),$$@)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(COMPARE_CORNERS),$(eval $(call compare_rule,$(mode),$(corner)))))

liberty-compare: $(LIBERTY_REPORTS)

# The comparison must refuse a model whose daq_valid arcs are 20% slow, one whose tag_valid[5] arcs are 0.1 ns
# late, and a shift model whose scan_in[0] checks ask 0.1 ns more
test-handoff: $(TOP_ABSTRACT)/flat_ports_func_ss.txt $(TOP_ABSTRACT)/ctu_top_ss.lib \
        $(TOP_ABSTRACT)/flat_ports_shift_ss.txt $(TOP_ABSTRACT)/ctu_top_shift_ss.lib
	@mkdir -p $(TESTS)
	@$(PYTHON) tests/cases/scale_liberty_arc.py $(TOP_ABSTRACT)/ctu_top_ss.lib $(TESTS)/slow_daq_valid.lib daq_valid 1.2
	@$(call expect_failure,{ $(call liberty_compare,func,ss,$(TESTS)/slow_daq_valid.lib,$(TESTS)/slow_daq_valid.rpt); },$(TESTS)/slow_daq_valid.out,liberty compare with slow daq_valid arcs,FAIL daq_out max: model +)
	@$(PYTHON) tests/cases/offset_liberty_arc.py $(TOP_ABSTRACT)/ctu_top_ss.lib $(TESTS)/late_tag_valid.lib 'tag_valid[5]' 0.1
	@$(call expect_failure,{ $(call liberty_compare,func,ss,$(TESTS)/late_tag_valid.lib,$(TESTS)/late_tag_valid.rpt); },$(TESTS)/late_tag_valid.out,liberty compare with tag_valid[5] 0.1 ns late,FAIL tag_out max: model +0.1)
	@$(PYTHON) tests/cases/offset_liberty_arc.py $(TOP_ABSTRACT)/ctu_top_shift_ss.lib $(TESTS)/late_scan_in.lib 'scan_in[0]' 0.1
	@$(call expect_failure,{ $(call liberty_compare,shift,ss,$(TESTS)/late_scan_in.lib,$(TESTS)/late_scan_in.rpt); },$(TESTS)/late_scan_in.out,shift liberty compare with scan_in[0] checks 0.1 ns late,FAIL scan_in setup: model +)

# Tables of the top's pins and of each level's port budgets
$(TOP_ABSTRACT)/pins.txt $(TOP_ABSTRACT)/pins.rst &: $(TOP_ABSTRACT)/ctu_top.lef scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $< --macro ctu_top --list $(TOP_ABSTRACT)/pins.txt --summary $(TOP_ABSTRACT)/pins.rst

$(BUILD)/%/port_budgets.rst: signoff/%.toml scripts/budget_rst.py $(wildcard signoff/*.limits.toml)
	mkdir -p $(@D)
	$(PYTHON) scripts/budget_rst.py $< --out $@

# Hold-buffer share of each level, as its check prints it
$(CHECKS)/hold/hold_share.txt: $(SECTOR_NETLIST) $(TOP_NETLIST) $(BUILD)/ctu_sector/floorplan.v $(TOP_FLOORPLAN_NETLIST) \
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

# Constraints for the chip
# The top's own SDC counts each port delay from the register nearest the mean clock arrival, through sign-off's
# at_mean_arrival, which the chip has not. The chip gets a plain SDC for each mode and corner instead, with every
# port delay a number against the clock pin. The own SDC is read in OpenROAD's own timer, which sign-off uses,
# because the router's timer takes an output delay's reference register at its early arrival for setup and with
# pessimism removal, which read the trg_ready and tag outputs 0.33 ns tighter at ss.
CHIP_SDC := $(TOP_DIR)/chip_constraints
CHIP_MODES := $(call level_modes,ctu_top)
CHIP_CORNERS := ss tt ff
CHIP_TIMER := openroad -no_splash -exit
CHIP_STA := sta -no_splash -exit
CHIP_SDC_FILES = $(foreach mode,$(CHIP_MODES),$(foreach corner,$(CHIP_CORNERS),$(CHIP_SDC)/ctu_top_$(mode)_$(corner).sdc))
CHIP_OWN_TABLES = $(foreach mode,$(CHIP_MODES),$(foreach corner,$(CHIP_CORNERS),$(CHIP_SDC)/own_$(mode)_$(corner).txt))

# Reference registers, their arrivals and the own figures of each port group, one session per mode and corner
$(CHIP_SDC)/own_%.txt: $(TOP_DIR)/$(TOP_STAGE).def $(TOP_SPEFS) $(ctu_top_VIEW_FILES) $(ctu_top_SDC) \
        scripts/chip_constraints.tcl scripts/chip_port_groups.tcl scripts/flat_design.tcl
	mkdir -p $(@D)
	mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	BUILD_DIR=$(TOP_DIR) MODE=$$mode CORNER=$$corner TOP_DEF=$(TOP_DIR)/$(TOP_STAGE).def \
	    TOP_SPEF=$(SPEF_DIR)/ctu_top_$$corner.spef SDC=$(CONSTRAINT_DIR)/ctu_top_$$mode.sdc \
	    ARRIVALS=$(CHIP_SDC)/arrivals_$*.txt TABLE=$@.new $(CHIP_TIMER) scripts/chip_constraints.tcl > $(CHIP_SDC)/own_$*.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(CHIP_SDC)/own_$*.log; \
	[ $$status -eq 0 ] && grep -q "^PASS chip constraints ctu_top $$mode $$corner$$" $(CHIP_SDC)/own_$*.log
	mv $@.new $@

$(CHIP_SDC_FILES) &: $(CHIP_OWN_TABLES) scripts/chip_sdc.py $(ctu_top_SDC)
	$(PYTHON) scripts/chip_sdc.py --level ctu_top --constraints $(CONSTRAINT_DIR) --arrivals $(CHIP_SDC) \
	    --modes $(CHIP_MODES) --corners $(CHIP_CORNERS) --out $(CHIP_SDC)

# The comparison reads the hand-off's own copies of the views, which these rules also make alone.
HANDOFF_CHIP_SDC := $(HANDOFF)/ctu_top/constraints
CHIP_VIEWS = $(HANDOFF)/ctu_top/ctu_top.v $(HANDOFF)/macros/$(SRAM_STORE).lib $(HANDOFF)/macros/$(SRAM_QUEUE).lib \
    $(foreach corner,$(CHIP_CORNERS),$(HANDOFF)/ctu_top/ctu_top_$(corner).spef $(HANDOFF)/ctu_sector/ctu_sector_$(corner).lib) \
    $(addprefix $(HANDOFF_CHIP_SDC)/,$(notdir $(CHIP_SDC_FILES)))
$(HANDOFF)/ctu_top/ctu_top.v: $(TOP_DIR)/final/ctu_top.v
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/ctu_top/ctu_top_%.spef: $(SPEF_DIR)/ctu_top_%.spef
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/ctu_sector/ctu_sector_%.lib: $(BUILD)/ctu_sector/abstract/ctu_sector_%.lib
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/macros/%.lib: $(TOP_VIEWS)/%.lib
	mkdir -p $(@D) && cp $< $@
$(HANDOFF_CHIP_SDC)/%.sdc: $(CHIP_SDC)/%.sdc
	mkdir -p $(@D) && cp $< $@

# Each file against the own SDC in OpenSTA, by the worst setup and hold slack of each port group. The delays are
# written to 1 ps, which moves a slack by up to 0.5 ps; the tolerance leaves as much again ten times over, and is
# a tenth of the hold uncertainty.
CHIP_TOLERANCE := 0.005
CHIP_COMPARE_MODES = $(CHIP_MODES)
CHIP_COMPARE_CORNERS = $(CHIP_CORNERS)
CHIP_COMPARE_SDC = $(HANDOFF_CHIP_SDC)
CHIP_COMPARE_OUT = $(CHIP_SDC)/compare
check-chip-constraints: $(CHIP_VIEWS) $(CHIP_OWN_TABLES)
	@mkdir -p $(CHIP_COMPARE_OUT)
	@failed=""; \
	for mode in $(CHIP_COMPARE_MODES); do for corner in $(CHIP_COMPARE_CORNERS); do \
	    name=$(CHIP_COMPARE_OUT)/ctu_top_$${mode}_$${corner}; \
	    MODE=$$mode CORNER=$$corner TOLERANCE=$(CHIP_TOLERANCE) HANDOFF=$(HANDOFF) \
	        SDC=$(CHIP_COMPARE_SDC)/ctu_top_$${mode}_$${corner}.sdc TABLE=$(CHIP_SDC)/own_$${mode}_$${corner}.txt \
	        REPORT=$$name.rpt $(CHIP_STA) scripts/chip_sdc_compare.tcl > $$name.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL) ' $$name.log | grep -v '^PASS .* ports: '; \
	    [ $$status -eq 0 ] && grep -q "^PASS chip constraints compare ctu_top $$mode $$corner$$" $$name.log \
	        || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "FAIL chip constraints:$$failed"; exit 1; fi; \
	echo "PASS chip constraints: $(CHIP_COMPARE_MODES) at $(CHIP_COMPARE_CORNERS)"

# The comparison must refuse a copy of the func file at ss whose trigger inputs arrive 0.1 ns later
test-chip-constraints: $(CHIP_VIEWS) $(CHIP_OWN_TABLES)
	@mkdir -p $(TESTS)/chip_constraints
	@$(PYTHON) tests/cases/late_port_delay.py $(HANDOFF_CHIP_SDC)/ctu_top_func_ss.sdc \
	    $(TESTS)/chip_constraints/ctu_top_func_ss.sdc set_input_delay max 'trg_valid*' 0.1
	@$(call expect_failure,$(CHECK_MAKE) check-chip-constraints CHIP_COMPARE_MODES=func CHIP_COMPARE_CORNERS=ss \
	    CHIP_COMPARE_SDC=$(TESTS)/chip_constraints CHIP_COMPARE_OUT=$(TESTS)/chip_constraints,$(TESTS)/chip_late_trigger.log,chip constraints with trigger inputs 0.1 ns late,FAIL trg_in setup)

# The hand-off folder of the top under check, filled afresh from the views and reports above
handoff-views: $(BUILD)/ctu_sector/final/ctu_sector.gds $(TOP_DIR)/final/ctu_top.gds $(SECTOR_VIEWS) $(TOP_ABSTRACT_VIEWS) $(TOP_MODE_VIEWS) \
        $(SECTOR_HANDOFF_SPEFS) $(TOP_HANDOFF_SPEFS) $(LIBERTY_REPORTS) $(TOP_TABLES) $(BUILD)/ctu_sector/port_budgets.rst \
        $(CHECKS)/hold/hold_share.txt $(CHECKS)/clock/summary.txt check-budgets check-flat-timing check-flat-timing-fill \
        $(CHIP_SDC_FILES) $(CHIP_OWN_TABLES) check-current-density check-clock-rms check-window-density
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ctu_sector $(HANDOFF)/ctu_top $(HANDOFF)/constraints $(HANDOFF)/reports/liberty \
	    $(HANDOFF)/reports/flat $(HANDOFF)/reports/flat_fill $(HANDOFF)/reports/clock $(HANDOFF)/reports/hold \
	    $(HANDOFF)/reports/fill $(HANDOFF)/reports/power
	cp $(BUILD)/ctu_sector/final/ctu_sector.gds $(BUILD)/ctu_sector/final/ctu_sector.v $(SECTOR_VIEWS) \
	    $(SECTOR_HANDOFF_SPEFS) $(BUILD)/ctu_sector/port_budgets.rst $(HANDOFF)/ctu_sector/
	cp $(TOP_DIR)/final/ctu_top.gds $(TOP_DIR)/final/ctu_top.v $(TOP_ABSTRACT_VIEWS) $(TOP_MODE_VIEWS) $(TOP_HANDOFF_SPEFS) \
	    $(TOP_TABLES) $(HANDOFF)/ctu_top/
	cp flow/ctu_top/clock.tcl $(HANDOFF)/ctu_top/htree.tcl
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cp $(LIBERTY_REPORTS) $(HANDOFF)/reports/liberty/
	cp $(CHECKS)/flat/*.rpt $(HANDOFF)/reports/flat/
	cp $(FILL_CHECKS)/flat/*.rpt $(HANDOFF)/reports/flat_fill/
	cp $(BUILD)/ctu_sector/reports/metal_fill.rpt $(HANDOFF)/reports/fill/ctu_sector.rpt
	cp $(TOP_DIR)/reports/metal_fill.rpt $(HANDOFF)/reports/fill/ctu_top.rpt
	cp $(DENSITY_CHECKS)/ctu_sector_window_density.rpt $(DENSITY_CHECKS)/ctu_top_window_density.rpt $(HANDOFF)/reports/fill/
	cp $(CLOCK_REPORTS) $(CHECKS)/clock/ctu_sector_hold_buffers.rpt $(CHECKS)/clock/ctu_top_hold_buffers.rpt \
	    $(CHECKS)/clock/summary.txt $(HANDOFF)/reports/clock/
	cp $(CHECKS)/hold/hold_share.txt $(HANDOFF)/reports/hold/
	cp $(POWER_CHECKS)/ctu_sector_current_density.rpt $(POWER_CHECKS)/ctu_top_current_density.rpt \
	    $(POWER_CHECKS)/clock_rms.rpt $(POWER_CHECKS)/clock_rms_nets.txt $(HANDOFF)/reports/power/
	cp -r $(CHECKS)/budgets $(HANDOFF)/reports/budgets
	mkdir -p $(HANDOFF_CHIP_SDC) $(HANDOFF)/macros $(HANDOFF)/reports/chip_constraints
	cp $(CHIP_SDC_FILES) $(HANDOFF_CHIP_SDC)/
	cp $(TOP_VIEWS)/$(SRAM_STORE).lib $(TOP_VIEWS)/$(SRAM_QUEUE).lib $(HANDOFF)/macros/
	$(CHECK_MAKE) check-chip-constraints
	cp $(CHIP_SDC)/compare/*.rpt $(HANDOFF)/reports/chip_constraints/
	@echo "hand-off views in $(HANDOFF)"

handoff: handoff-views
