# Power grid and clock current density, and the feed points of the IR runs. Included at the end of
# scripts/checks.mk.

POWER_CHECKS := $(CHECKS)/power
SECTOR_IR := $(BUILD)/signoff/ctu_sector/ir
TOP_IR := $(TOP_SIGNOFF)/ir
SECTOR_DEF := $(BUILD)/ctu_sector/final/ctu_sector.def
TOP_DEF := $(TOP_DIR)/final/ctu_top.def
TOP_MACRO_LEFS := $(TOP_VIEWS)/$(SRAM_STORE).lef $(TOP_VIEWS)/$(SRAM_QUEUE).lef $(BUILD)/ctu_sector/abstract/ctu_sector.lef
CURRENT_LEF := $(TECH_LEF)
CURRENT_REPORTS := $(POWER_CHECKS)
# Clock RMS tables by mode, cell corner and extraction. The ff cells are also timed on the max RC extraction of ss,
# because the wires vary apart from the cells and the current grows with the capacitance.
RMS_MODES := func shift capture
RMS_CASES := tt_tt ff_ff ff_ss
RMS_TABLES := $(foreach mode,$(RMS_MODES),$(foreach case,$(RMS_CASES),$(POWER_CHECKS)/clock_nets_$(mode)_$(case).txt))
RMS_SECTOR_DEF := $(SECTOR_DEF)
# The sector whose via4 stacks feed the sector's IR run: the fewest on VDD of the four (scripts/supply_feeds.py)
FEED_SECTOR := u_sector0

.PHONY: supply-feeds check-supply-feeds test-supply-feeds check-current-density check-current-sector check-current-top check-clock-rms \
    test-current-density test-current-top test-clock-rms

# Feed points of each level's [power] table, written from the routed DEFs. The check compares them with the
# layouts, since the IR runs would otherwise judge the grid at points that it no longer has.
FEED_CONFIGS := signoff
supply_feeds = $(PYTHON) scripts/supply_feeds.py --top $(TOP_DEF) --config $(FEED_CONFIGS)/$(notdir $(TOP_CONFIG)) $(1) && \
    $(PYTHON) scripts/supply_feeds.py --top $(TOP_DEF) --block $(SECTOR_DEF) --instance $(FEED_SECTOR) \
        --config $(FEED_CONFIGS)/ctu_sector.toml $(1)

supply-feeds:
	$(call supply_feeds,)

check-supply-feeds:
	@$(call supply_feeds,--check)

# Average current density of each level's grid, from the segment currents of its sign-off IR run
check-current-density: check-current-sector check-current-top

check-current-sector:
	@mkdir -p $(CURRENT_REPORTS)
	$(PYTHON) scripts/current_density.py --level ctu_sector --lef $(CURRENT_LEF) --def $(SECTOR_DEF) \
	    --ir $(SECTOR_IR) --report $(CURRENT_REPORTS)/ctu_sector_current_density.rpt

check-current-top:
	@mkdir -p $(CURRENT_REPORTS)
	$(PYTHON) scripts/current_density.py --level ctu_top --lef $(CURRENT_LEF) --def $(TOP_DEF) \
	    --macro-lef $(TOP_MACRO_LEFS) --ir $(TOP_IR) --report $(CURRENT_REPORTS)/ctu_top_current_density.rpt

# RMS current of every clock net of both levels, from the flat top's capacitance and slews
rms_word = $(word $(1),$(subst _, ,$(2)))
$(POWER_CHECKS)/clock_nets_%.txt: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(TOP_NETLIST) $(TOP_SPEFS) $(SRAM_VIEWS) \
        scripts/clock_nets.tcl scripts/flat_design.tcl
	@mkdir -p $(@D)
	MODE=$(call rms_word,1,$*) CORNER=$(call rms_word,2,$*) TABLE=$@ $(LEVEL_FILES) \
	    SECTOR_SPEF_$(call rms_word,2,$*)=$(SECTOR_SPEF_DIR)/ctu_sector_$(call rms_word,3,$*).spef \
	    TOP_SPEF_$(call rms_word,2,$*)=$(SPEF_DIR)/ctu_top_$(call rms_word,3,$*).spef \
	    $(call pnr_run,scripts/clock_nets.tcl,$(basename $@).log) || { tail -n 3 $(basename $@).log; rm -f $@; exit 1; }

check-clock-rms: $(RMS_TABLES)
	@mkdir -p $(CURRENT_REPORTS)
	$(PYTHON) scripts/clock_rms.py --tables $(RMS_TABLES) --top-def $(TOP_DEF) --sector-def $(RMS_SECTOR_DEF) \
	    --lef $(CURRENT_LEF) --report $(CURRENT_REPORTS)/clock_rms.rpt --nets $(CURRENT_REPORTS)/clock_rms_nets.txt

# Both checks must refuse the kit's limits cut to 0.001 mA per um or per cut
test-current-density:
	@mkdir -p $(TESTS)
	@sed -E -f tests/cases/tiny_current_limits.sed $(CURRENT_LEF) > $(TESTS)/tiny_current_limits.tlef
	@$(call expect_failure,$(CHECK_MAKE) check-current-sector CURRENT_LEF=$(TESTS)/tiny_current_limits.tlef \
	    CURRENT_REPORTS=$(TESTS),$(TESTS)/tiny_current_limits.log,current density with the limits cut to 0.001 mA,FAIL current density ctu_sector: over the limit on VDD met1)

# The top's check under the same limits
test-current-top:
	@mkdir -p $(TESTS)
	@sed -E -f tests/cases/tiny_current_limits.sed $(CURRENT_LEF) > $(TESTS)/tiny_current_limits.tlef
	@$(call expect_failure,$(CHECK_MAKE) check-current-top CURRENT_LEF=$(TESTS)/tiny_current_limits.tlef \
	    CURRENT_REPORTS=$(TESTS),$(TESTS)/tiny_current_limits_top.log,top current density with the limits cut to 0.001 mA,FAIL current density ctu_top: over the limit on VDD met)

# The RMS check must also refuse a sector whose first gated clock net has lost its wires
test-clock-rms: $(RMS_TABLES)
	@mkdir -p $(TESTS)/unrouted_clock
	@sed -E -f tests/cases/tiny_current_limits.sed $(CURRENT_LEF) > $(TESTS)/tiny_current_limits.tlef
	@$(call expect_failure,$(CHECK_MAKE) check-clock-rms CURRENT_LEF=$(TESTS)/tiny_current_limits.tlef \
	    CURRENT_REPORTS=$(TESTS),$(TESTS)/tiny_rms_limits.log,clock RMS current with the limits cut to 0.001 mA,FAIL clock RMS current: .* nets over the limit)
	@$(PYTHON) tests/cases/unroute_gated_clock.py $(SECTOR_DEF) $(TESTS)/unrouted_clock/ctu_sector.def
	@$(call expect_failure,$(CHECK_MAKE) check-clock-rms RMS_SECTOR_DEF=$(TESTS)/unrouted_clock/ctu_sector.def \
	    CURRENT_REPORTS=$(TESTS)/unrouted_clock,$(TESTS)/unrouted_clock.log,clock RMS current with a gated clock net unrouted,FAIL clock RMS current: 8 clock nets not judged)

# The feed check must refuse a sector list taken from another instance
test-supply-feeds:
	@mkdir -p $(TESTS)/feeds
	@cp $(TOP_CONFIG) signoff/ctu_sector.toml $(TESTS)/feeds/
	@$(PYTHON) scripts/supply_feeds.py --top $(TOP_DEF) --block $(SECTOR_DEF) --instance u_sector1 \
	    --config $(TESTS)/feeds/ctu_sector.toml > /dev/null
	@$(call expect_failure,$(CHECK_MAKE) check-supply-feeds FEED_CONFIGS=$(TESTS)/feeds,$(TESTS)/feeds.log,feed points of another sector,FAIL supply feeds: $(TESTS)/feeds/ctu_sector.toml)
