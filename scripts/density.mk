# Metal density of each level's filled GDS in the technology LEF's density windows. Included at the end of
# scripts/checks.mk.

DENSITY_CHECKS := $(CHECKS)/density
DENSITY_REPORTS := $(DENSITY_CHECKS)
DENSITY_LEF := $(TECH_LEF)
SECTOR_FINAL_GDS := $(BUILD)/ctu_sector/final/ctu_sector.gds
TOP_FINAL_GDS := $(TOP_DIR)/final/ctu_top.gds
KIT_LYP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
KIT_FILL_RULES := $(FLOW_HOME)/platforms/sky130hd/fill.json
# The check reads the GDS with KLayout's Python module, which the kit's Python has
DENSITY_PYTHON := $(PYTHON_EXE)

.PHONY: check-window-density check-window-density-sector check-window-density-top test-window-density \
    test-window-density-top

# $(call window_density,LEVEL,GDS,DEF)
window_density = mkdir -p $(DENSITY_REPORTS) && \
    if [ -z "$(DENSITY_PYTHON)" ]; then echo "FAIL window density $(1): PYTHON_EXE names no Python"; exit 1; fi && \
    $(DENSITY_PYTHON) -B scripts/window_density.py --level $(1) --gds $(2) --def $(3) --lef $(DENSITY_LEF) \
        --layer-map $(KIT_LYT) --layer-properties $(KIT_LYP) --fill-rules $(KIT_FILL_RULES) --require-fill \
        --threads $(THREADS) --report $(DENSITY_REPORTS)/$(1)_window_density.rpt

check-window-density: check-window-density-sector check-window-density-top

check-window-density-sector:
	@$(call window_density,ctu_sector,$(SECTOR_FINAL_GDS),$(SECTOR_DEF))

check-window-density-top:
	@$(call window_density,ctu_top,$(TOP_FINAL_GDS),$(TOP_DEF))

# The check must refuse the sector under a density limit cut to 10%, under a LEF whose met3 window it can't
# read, and with a solid met3 block of 465 x 600 um added to its GDS
test-window-density:
	@mkdir -p $(TESTS)/density
	@sed -f tests/cases/low_max_density.sed $(TECH_LEF) > $(TESTS)/density/low_max_density.tlef
	@$(call expect_failure,$(CHECK_MAKE) check-window-density-sector DENSITY_LEF=$(TESTS)/density/low_max_density.tlef \
	    DENSITY_REPORTS=$(TESTS)/density/low_limit,$(TESTS)/density/low_max_density.log,window density under a 10% limit,FAIL window density ctu_sector: met1)
	@sed -f tests/cases/unread_density_window.sed $(TECH_LEF) > $(TESTS)/density/unread_window.tlef
	@$(call expect_failure,$(CHECK_MAKE) check-window-density-sector DENSITY_LEF=$(TESTS)/density/unread_window.tlef \
	    DENSITY_REPORTS=$(TESTS)/density/unread_window,$(TESTS)/density/unread_window.log,window density with met3's window unreadable,FAIL window density ctu_sector: .*DENSITYCHECKWINDOW of met3 not understood)
	@$(DENSITY_PYTHON) -B tests/cases/solid_metal_block.py $(SECTOR_FINAL_GDS) $(TESTS)/density/ctu_sector.gds 70/20 0 100 465.06 700
	@$(call expect_failure,$(CHECK_MAKE) check-window-density-sector SECTOR_FINAL_GDS=$(TESTS)/density/ctu_sector.gds \
	    DENSITY_REPORTS=$(TESTS)/density/solid_block,$(TESTS)/density/solid_block.log,window density with a solid met3 block,FAIL window density ctu_sector: met3)

# The top's check under the 10% limit
test-window-density-top:
	@mkdir -p $(TESTS)/density
	@sed -f tests/cases/low_max_density.sed $(TECH_LEF) > $(TESTS)/density/low_max_density.tlef
	@$(call expect_failure,$(CHECK_MAKE) check-window-density-top DENSITY_LEF=$(TESTS)/density/low_max_density.tlef \
	    DENSITY_REPORTS=$(TESTS)/density/low_limit_top,$(TESTS)/density/low_max_density_top.log,top window density under a 10% limit,FAIL window density ctu_top: met1)
