# Power grid and clock current density, and the feed points of the IR runs. Included at the end of
# scripts/checks.mk.

POWER_CHECKS := $(CHECKS)/power
SECTOR_IR := $(BUILD)/signoff/ctu_sector/ir
TOP_IR := $(BUILD)/signoff/ctu_top/ir
SECTOR_DEF := $(BUILD)/ctu_sector/final/ctu_sector.def
TOP_DEF := $(BUILD)/ctu_top/final/ctu_top.def
TOP_MACRO_LEFS := $(TOP_VIEWS)/$(SRAM_STORE).lef $(TOP_VIEWS)/$(SRAM_QUEUE).lef $(BUILD)/ctu_sector/abstract/ctu_sector.lef
CURRENT_LEF := $(TECH_LEF)
CURRENT_REPORTS := $(POWER_CHECKS)
RMS_CORNERS := tt ff
# The sector whose via4 stacks feed the sector's IR run: the fewest on VDD of the four (scripts/supply_feeds.py)
FEED_SECTOR := u_sector0

.PHONY: supply-feeds check-supply-feeds test-supply-feeds check-current-density check-current-sector check-current-top check-clock-rms \
    test-current-density test-clock-rms

# Feed points of each level's [power] table, written from the routed DEFs. The check compares them with the
# layouts, since the IR runs would otherwise judge the grid at points that it no longer has.
FEED_CONFIGS := signoff
supply_feeds = $(PYTHON) scripts/supply_feeds.py --top $(TOP_DEF) --config $(FEED_CONFIGS)/ctu_top.toml $(1) && \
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

# RMS current of the H-tree and the spine trunk, from the flat top's capacitance and slews
$(POWER_CHECKS)/clock_nets_%.txt: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(TOP_NETLIST) $(TOP_SPEFS) $(SRAM_VIEWS) \
        scripts/clock_nets.tcl scripts/flat_design.tcl
	@mkdir -p $(@D)
	CORNER=$* TABLE=$@ $(LEVEL_FILES) $(call pnr_run,scripts/clock_nets.tcl,$(basename $@).log) \
	    || { tail -n 3 $(basename $@).log; rm -f $@; exit 1; }

check-clock-rms: $(foreach corner,$(RMS_CORNERS),$(POWER_CHECKS)/clock_nets_$(corner).txt)
	$(PYTHON) scripts/clock_rms.py --tables $(filter %.txt,$^) --def $(TOP_DEF) --lef $(CURRENT_LEF) \
	    --report $(CURRENT_REPORTS)/clock_rms.rpt

# Both checks must refuse the kit's limits cut to 0.001 mA per um or per cut
test-current-density:
	@mkdir -p $(TESTS)
	@sed -E -f tests/cases/tiny_current_limits.sed $(CURRENT_LEF) > $(TESTS)/tiny_current_limits.tlef
	@$(call expect_failure,$(CHECK_MAKE) check-current-sector CURRENT_LEF=$(TESTS)/tiny_current_limits.tlef \
	    CURRENT_REPORTS=$(TESTS),$(TESTS)/tiny_current_limits.log,current density with the limits cut to 0.001 mA,FAIL current density ctu_sector: over the limit on VDD met1)

test-clock-rms: $(foreach corner,$(RMS_CORNERS),$(POWER_CHECKS)/clock_nets_$(corner).txt)
	@mkdir -p $(TESTS)
	@sed -E -f tests/cases/tiny_current_limits.sed $(CURRENT_LEF) > $(TESTS)/tiny_current_limits.tlef
	@$(call expect_failure,$(CHECK_MAKE) check-clock-rms CURRENT_LEF=$(TESTS)/tiny_current_limits.tlef \
	    CURRENT_REPORTS=$(TESTS),$(TESTS)/tiny_rms_limits.log,clock RMS current with the limits cut to 0.001 mA,FAIL clock RMS current: .* wires over the limit)

# The feed check must refuse a sector list taken from another instance
test-supply-feeds:
	@mkdir -p $(TESTS)/feeds
	@cp signoff/ctu_top.toml signoff/ctu_sector.toml $(TESTS)/feeds/
	@$(PYTHON) scripts/supply_feeds.py --top $(TOP_DEF) --block $(SECTOR_DEF) --instance u_sector1 \
	    --config $(TESTS)/feeds/ctu_sector.toml > /dev/null
	@$(call expect_failure,$(CHECK_MAKE) check-supply-feeds FEED_CONFIGS=$(TESTS)/feeds,$(TESTS)/feeds.log,feed points of another sector,FAIL supply feeds: $(TESTS)/feeds/ctu_sector.toml)
