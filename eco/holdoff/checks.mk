# Own checks on the changed top of release 1.4

HOLDOFF_CHECKS := $(BUILD)/checks_holdoff

# Layout of the changed top
# The scripts take the level from the name of the layout folder and read the macro views inside it, so the
# changed top is read through a folder named ctu_top with links to the ECO's files and the released top's views.
# Its explicit rule also keeps the layout stages' pattern rules, which match any folder under build/, off it.
HOLDOFF_TOP := $(HOLDOFF_CHECKS)/ctu_top
HOLDOFF_LINKS := eco.odb eco.def eco.v metal_fill.odb metal_fill.def metal_fill.v \
    final/ctu_top.def final/ctu_top.gds final/ctu_top.v reports/metal_fill.rpt
HOLDOFF_TOP_FILES := $(addprefix $(HOLDOFF_TOP)/,$(HOLDOFF_LINKS) views)
HOLDOFF_LAYOUT := $(HOLDOFF)/final/ctu_top.gds

$(HOLDOFF_TOP_FILES) &:
	mkdir -p $(HOLDOFF_TOP)/final $(HOLDOFF_TOP)/reports
	for file in $(HOLDOFF_LINKS); do ln -sfnr $(HOLDOFF)/$$file $(HOLDOFF_TOP)/$$file || exit 1; done
	ln -sfnr $(TOP_VIEWS) $(HOLDOFF_TOP)/views

# The checks of scripts/*.mk in a make of their own
# The ECO starts from the released routed database and writes no floorplan netlist, so hold buffers are counted
# against the released one. The sectors are the released ones, read with the released checks' parasitics, and
# the checks of the sector alone are not repeated.
holdoff_make = $(CHECK_MAKE) TOP_DIR=$(HOLDOFF_TOP) TOP_RTL="$(HOLDOFF_RTL)" TB_DIR=$(HOLDOFF_TB) \
    TOP_CONFIG=signoff/ctu_top_holdoff.toml TOP_SIGNOFF=$(BUILD)/signoff/ctu_top_holdoff \
    TOP_FLOORPLAN_NETLIST=$(BUILD)/ctu_top/floorplan.v CHECKS=$(HOLDOFF_CHECKS) SPEF_DIR=$(HOLDOFF_CHECKS)/spef \
    SECTOR_SPEF_DIR=$(SECTOR_SPEF_DIR) FILL_CHECKS=$(HOLDOFF_CHECKS)/fill FILL_SECTOR_SPEF_DIR=$(FILL_SECTOR_SPEF_DIR) \
    HANDOFF=$(HANDOFF)/ctu_top_holdoff

HOLDOFF_CHECK_TARGETS := check-scan-chip check-reset-x-rtl check-reset-x-netlist check-event-wrap check-reset-split check-hold-top \
    check-clock-top check-channels check-flat-timing check-flat-timing-fill check-budgets check-supply-feeds \
    check-current-top check-clock-rms check-window-density-top check-crosstalk-top liberty-compare check-chip-constraints
HOLDOFF_TEST_TARGETS := test-checks-top test-flat-timing-top test-hold-top test-check-reset-x-rtl test-check-event-wrap test-check-reset-split test-crosstalk test-supply-feeds \
    test-current-top test-clock-rms test-window-density-top test-handoff test-chip-constraints

.PHONY: checks-holdoff test-checks-holdoff handoff-holdoff

checks-holdoff: holdoff-src $(HOLDOFF_LAYOUT) $(HOLDOFF_TOP_FILES)
	$(holdoff_make) -k $(HOLDOFF_CHECK_TARGETS)

test-checks-holdoff: holdoff-src $(HOLDOFF_LAYOUT) $(HOLDOFF_TOP_FILES)
	$(holdoff_make) -k $(HOLDOFF_TEST_TARGETS)

# Beside the released views, after them, since their rule empties the hand-off folder first
handoff: handoff-holdoff
handoff-holdoff: handoff-views holdoff-src $(HOLDOFF_LAYOUT) $(HOLDOFF_TOP_FILES)
	$(holdoff_make) handoff-views
