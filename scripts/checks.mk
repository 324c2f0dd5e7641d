# Checks that the sign-off command does not make: scan shift, reset to known values, event-number wrap,
# clock report, hold buffers, outline, flat timing and a crosstalk estimate. Included from the Makefile after the
# top's block.mk.

CHECKS := $(BUILD)/checks
SPEF_DIR := $(BUILD)/checks/spef
SECTOR_SPEF_DIR := $(SPEF_DIR)
PYTHON ?= python3 -B
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The top under check
# eco/holdoff/checks.mk runs the same checks on the changed top of release 1.4 by giving these on the command line.
TOP_DIR := $(BUILD)/ctu_top
TOP_RTL := $(ctu_top_RTL)
TB_DIR := tb
TOP_CONFIG := signoff/ctu_top.toml
TOP_NAME := $(basename $(notdir $(TOP_CONFIG)))
TOP_SIGNOFF := $(BUILD)/signoff/ctu_top
TOP_FLOORPLAN_NETLIST := $(TOP_DIR)/floorplan.v

KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS := $(TB_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(TB_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SRAM_VIEWS := $(TOP_VIEWS)/$(SRAM_STORE).lib $(TOP_VIEWS)/$(SRAM_QUEUE).lib

# The last routed stage of each level. Its netlist is that of the GDS, and its parasitics stand for the final
# layout, which only adds metal fill, since the extractor reads no fill (check-flat-timing-fill bounds it).
SECTOR_STAGE := eco
TOP_STAGE := eco
SECTOR_NETLIST := $(BUILD)/ctu_sector/$(SECTOR_STAGE).v
TOP_NETLIST := $(TOP_DIR)/$(TOP_STAGE).v

# Targets of the specification
CLOCK_INSERTION_LIMIT := 6.0
CLOCK_SKEW_LIMIT := 0.8
CLOCK_TAP_LIMIT := 0.2
HOLD_SHARE_LIMIT := 8
SECTOR_UTILIZATION := 52
# The outline is rounded to whole sites and rows, which moves utilization by a fraction of a point.
SECTOR_UTILIZATION_TOLERANCE := 1
CHANNEL_LIMIT := 40

include tests/cases/tight_limits.mk

.PHONY: checks checks-sector checks-top check-scan-sector check-scan-chip check-reset-x-rtl check-reset-x-netlist \
    check-clock-sector check-clock-top check-hold-sector check-hold-top check-utilization check-channels \
    check-flat-timing check-flat-timing-fill check-event-wrap check-power-review test-check-power-review test-checks test-checks-sector test-checks-top test-check-event-wrap \
    check-reset-split test-check-reset-split \
    test-check-reset-x-rtl test-gds-fill check-crosstalk check-crosstalk-top check-crosstalk-sector test-crosstalk \
    test-flat-timing-top test-hold-top

checks: checks-sector checks-top
checks-sector: check-scan-sector check-reset-x-rtl check-clock-sector check-hold-sector check-utilization
checks-top: check-scan-chip check-reset-x-netlist check-clock-top check-hold-top check-channels check-flat-timing \
    check-flat-timing-fill check-budgets check-event-wrap

# $(call bench_verdict,FOLDER,TOP,TAG,NAME,MORE) runs a bench from FOLDER/files.f and judges its log.
bench_verdict = $(call sim_run,$(1)/files.f,$(2),$(1)/sim.log); status=$$?; \
    $(PYTHON) scripts/sim_verdict.py $(1)/sim.log --tag $(3) --name "$(4)" --status $$status $(5)

# Parasitics
# Each routed level is extracted for every timed corner: max RC at ss, nominal at tt and min RC at ff.
# The rules depend on the stage's DEF, as the abstract and GDS rules do, and not on its database. When one run of
# make asks for both targets of a stage's rule, it runs the stage a second time.
SPEF_CORNERS := ss tt ff
# OpenROAD, whose extractor sign-off uses, reads the routed DEF (scripts/write_spef.tcl says why)
EXTRACT := openroad -no_splash -exit
# $(call spef_rule,LEVEL,STAGE,CORNER,LAYOUT_FOLDER,SPEF_FOLDER)
define spef_rule
$(5)/$(1)_$(3).sum: $(4)/$(2).def FORCE
	@$$(call record_inputs,$(4)/$(2).def scripts/write_spef.tcl,$$(EXTRACT) $(3))

$(5)/$(1)_$(3).spef: $(5)/$(1)_$(3).sum
	mkdir -p $$(@D)
	BUILD_DIR=$(4) STAGE=$(2) CORNER=$(3) SPEF=$$@ \
	    $$(EXTRACT) scripts/write_spef.tcl > $(5)/$(1)_$(3).log 2>&1 || { tail -n 5 $(5)/$(1)_$(3).log; exit 1; }
	grep -q '^spef: ' $(5)/$(1)_$(3).log || { tail -n 5 $(5)/$(1)_$(3).log; exit 1; }
endef
$(foreach corner,$(SPEF_CORNERS),$(eval $(call spef_rule,ctu_sector,$(SECTOR_STAGE),$(corner),$(BUILD)/ctu_sector,$(SECTOR_SPEF_DIR))))
$(foreach corner,$(SPEF_CORNERS),$(eval $(call spef_rule,ctu_top,$(TOP_STAGE),$(corner),$(TOP_DIR),$(SPEF_DIR))))

SECTOR_SPEFS := $(foreach corner,$(SPEF_CORNERS),$(SECTOR_SPEF_DIR)/ctu_sector_$(corner).spef)
TOP_SPEFS := $(foreach corner,$(SPEF_CORNERS),$(SPEF_DIR)/ctu_top_$(corner).spef)
LEVEL_FILES = SECTOR_NETLIST=$(SECTOR_NETLIST) TOP_NETLIST=$(TOP_NETLIST) SRAM_LIBS="$(SRAM_VIEWS)" \
    $(foreach corner,$(SPEF_CORNERS),SECTOR_SPEF_$(corner)=$(SECTOR_SPEF_DIR)/ctu_sector_$(corner).spef \
    TOP_SPEF_$(corner)=$(SPEF_DIR)/ctu_top_$(corner).spef)

# Modes
# A level has a mode for each constraints file LEVEL_MODE.sdc, so a new mode needs no change here.
CONSTRAINT_DIR := constraints
level_modes = $(patsubst $(CONSTRAINT_DIR)/$(1)_%.sdc,%,$(filter-out %_common.sdc,$(wildcard $(CONSTRAINT_DIR)/$(1)_*.sdc)))

# Scan shift
check-scan-sector: $(SECTOR_NETLIST)
	$(PYTHON) scripts/scan_setup.py --sector $(SECTOR_NETLIST) --lef $(CELL_LEF) --out $(CHECKS)/scan_sector
	$(PYTHON) scripts/file_list.py --out $(CHECKS)/scan_sector $(CHECKS)/scan_sector/scan_setup.v $(KIT_MODELS) \
	    $(SECTOR_NETLIST) $(TB_DIR)/ctu_scan_tb.sv
	$(call bench_verdict,$(CHECKS)/scan_sector,ctu_scan_tb,SCAN,scan shift ctu_sector,--structure $(CHECKS)/scan_sector/structure.txt)

check-scan-chip: $(SECTOR_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/scan_setup.py --sector $(SECTOR_NETLIST) --top $(TOP_NETLIST) --lef $(CELL_LEF) --out $(CHECKS)/scan_chip
	$(PYTHON) scripts/file_list.py --out $(CHECKS)/scan_chip $(CHECKS)/scan_chip/scan_setup.v $(KIT_MODELS) \
	    $(SRAM_MODELS) $(SECTOR_NETLIST) $(TOP_NETLIST) $(TB_DIR)/ctu_scan_tb.sv
	$(call bench_verdict,$(CHECKS)/scan_chip,ctu_scan_tb,SCAN,scan shift chip,--structure $(CHECKS)/scan_chip/structure.txt)

# Reset to known values, four states
check-reset-x-rtl:
	$(PYTHON) scripts/file_list.py --out $(CHECKS)/reset_x_rtl $(KIT_MODELS) $(SRAM_MODELS) $(TOP_RTL) $(TB_DIR)/ctu_reset_x_tb.sv
	$(call bench_verdict,$(CHECKS)/reset_x_rtl,ctu_reset_x_tb,RESET_X,reset to known values RTL)

check-reset-x-netlist: $(SECTOR_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/file_list.py --out $(CHECKS)/reset_x_netlist $(KIT_MODELS) $(SRAM_MODELS) $(SECTOR_NETLIST) \
	    $(TOP_NETLIST) $(TB_DIR)/ctu_reset_x_tb.sv
	$(call bench_verdict,$(CHECKS)/reset_x_netlist,ctu_reset_x_tb,RESET_X,reset to known values netlist)

# Event numbers across 2^24: the testbench's event_wrap run, under a top that presets the counter
check-event-wrap:
	$(PYTHON) scripts/file_list.py --out $(CHECKS)/event_wrap $(KIT_MODELS) $(SRAM_MODELS) $(TOP_RTL) \
	    $(TB_DIR)/ctu_model_pkg.sv $(TB_DIR)/ctu_tb.sv $(TB_DIR)/ctu_event_wrap_tb.sv
	$(call bench_verdict,$(CHECKS)/event_wrap,ctu_event_wrap_tb,BENCH,event number wrap)

# A main reset at the edge at which the APB bridge takes the acknowledge, with its registers split over the
# reset's fall: the testbench's reset_split run under a top that probes the bridge and imposes the split. The
# sign-off's bench must not reach inside the design, so this run is a check of its own. It also runs in
# two-state Verilator, as the sign-off's bench does.
check-reset-split:
	$(PYTHON) scripts/file_list.py --out $(CHECKS)/reset_split $(KIT_MODELS) $(SRAM_MODELS) $(TOP_RTL) \
	    $(TB_DIR)/ctu_model_pkg.sv $(TB_DIR)/ctu_tb.sv $(TB_DIR)/ctu_reset_split_tb.sv
	$(call bench_verdict,$(CHECKS)/reset_split,ctu_reset_split_tb,BENCH,reset split at the APB acknowledge)
	rm -rf $(CHECKS)/reset_split_verilator && mkdir -p $(CHECKS)/reset_split_verilator
	$(REVIEW_VERILATOR) --Mdir $(CHECKS)/reset_split_verilator --top-module ctu_reset_split_tb -o bench $(KIT_MODELS) \
	    $(SRAM_MODELS) $(TOP_RTL) $(TB_DIR)/ctu_model_pkg.sv $(TB_DIR)/ctu_tb.sv $(TB_DIR)/ctu_reset_split_tb.sv \
	    > $(CHECKS)/reset_split_verilator/build.log 2>&1 || { tail -n 5 $(CHECKS)/reset_split_verilator/build.log; exit 1; }
	$(CHECKS)/reset_split_verilator/bench > $(CHECKS)/reset_split_verilator/sim.log 2>&1; status=$$?; \
	    $(PYTHON) scripts/sim_verdict.py $(CHECKS)/reset_split_verilator/sim.log --tag BENCH \
	    --name "reset split at the APB acknowledge in Verilator" --status $$status

# Gated registers of release 1.5: writes in gated cycles, resets, scan, counter limits, the SRAM read port
# and the APB request registers, in one simulation of the review bench of the power change. It runs on the
# release 1.5 top alone, since the changed top adds HOLDOFF to the register map.
# The bench also runs in two-state Verilator, as the sign-off's bench does.
REVIEW_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY=\#1
check-power-review:
	$(PYTHON) scripts/file_list.py --out $(CHECKS)/power_review $(KIT_MODELS) $(SRAM_MODELS) $(TOP_RTL) \
	    tests/cases/ctu_power_review_tb.sv
	$(call bench_verdict,$(CHECKS)/power_review,ctu_power_review_tb,POWER,power change review)
	rm -rf $(CHECKS)/power_review_verilator && mkdir -p $(CHECKS)/power_review_verilator
	$(REVIEW_VERILATOR) --Mdir $(CHECKS)/power_review_verilator --top-module ctu_power_review_tb -o bench $(KIT_MODELS) \
	    $(SRAM_MODELS) $(TOP_RTL) tests/cases/ctu_power_review_tb.sv > $(CHECKS)/power_review_verilator/build.log 2>&1 \
	    || { tail -n 5 $(CHECKS)/power_review_verilator/build.log; exit 1; }
	$(CHECKS)/power_review_verilator/bench > $(CHECKS)/power_review_verilator/sim.log 2>&1; status=$$?; \
	    $(PYTHON) scripts/sim_verdict.py $(CHECKS)/power_review_verilator/sim.log --tag POWER \
	    --name "power change review in Verilator" --status $$status

# Clock reports
# Each level is reported in every mode that its constraints hold, at ss, tt and ff, each in a session of its own.
# The hold-buffer share of the level goes beside its clock reports.
CLOCK_CORNERS := ss tt ff

# $(call clock_reports,LEVEL)
clock_reports = modes="$(call level_modes,$(1))"; \
    if [ -z "$$modes" ]; then echo "FAIL clock report $(1): no mode constraints $(CONSTRAINT_DIR)/$(1)_MODE.sdc"; exit 1; fi; \
    failed=""; \
    for mode in $$modes; do for corner in $(CLOCK_CORNERS); do \
        log=$(CHECKS)/clock/$(1)_$${mode}_$${corner}.log; \
        LEVEL=$(1) MODE=$$mode CORNER=$$corner CONSTRAINTS=$(CONSTRAINT_DIR) INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
            SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) TAP_LIMIT=$(CLOCK_TAP_LIMIT) REPORT=$(CHECKS)/clock/$(1)_$${mode}_$${corner}.rpt \
            $(LEVEL_FILES) $(call pnr_run,scripts/clock_report.tcl,$$log); status=$$?; \
        grep -E '^(clock|group|tap|skew|PASS|FAIL) ' $$log; \
        [ $$status -eq 0 ] && grep -q "^PASS clock report $(1) $$mode $$corner$$" $$log || failed="$$failed $$mode/$$corner"; \
    done; done; \
    if [ -n "$$failed" ]; then echo "FAIL clock report $(1):$$failed"; exit 1; fi; \
    echo "PASS clock report $(1): $$modes at $(CLOCK_CORNERS)"

check-clock-sector: check-hold-sector $(SECTOR_NETLIST) $(SECTOR_SPEFS)
	@mkdir -p $(CHECKS)/clock
	@$(call clock_reports,ctu_sector)

check-clock-top: check-hold-top $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(TOP_NETLIST) $(TOP_SPEFS) $(SRAM_VIEWS)
	@mkdir -p $(CHECKS)/clock
	@$(call clock_reports,ctu_top)

# Hold buffers
# $(call hold_share,LEVEL,NETLIST,FLOORPLAN_NETLIST)
hold_share = mkdir -p $(CHECKS)/clock && $(PYTHON) scripts/hold_share.py --level $(1) --netlist $(2) \
    --before $(3) --lef $(CELL_LEF) --limit $(HOLD_SHARE_LIMIT) > $(CHECKS)/clock/$(1)_hold_buffers.rpt; \
    status=$$?; cat $(CHECKS)/clock/$(1)_hold_buffers.rpt; exit $$status

check-hold-sector: $(SECTOR_NETLIST) $(BUILD)/ctu_sector/floorplan.v
	@$(call hold_share,ctu_sector,$(SECTOR_NETLIST),$(BUILD)/ctu_sector/floorplan.v)

check-hold-top: $(TOP_NETLIST) $(TOP_FLOORPLAN_NETLIST)
	@$(call hold_share,ctu_top,$(TOP_NETLIST),$(TOP_FLOORPLAN_NETLIST))

# Outline
check-utilization: $(BUILD)/ctu_sector/floorplan.def $(BUILD)/ctu_sector/synth.v
	$(PYTHON) scripts/outline_check.py utilization --def $(BUILD)/ctu_sector/floorplan.def --lef $(CELL_LEF) \
	    --netlist $(BUILD)/ctu_sector/synth.v --target $(SECTOR_UTILIZATION) --tolerance $(SECTOR_UTILIZATION_TOLERANCE)

check-channels: $(TOP_DIR)/$(TOP_STAGE).def $(TOP_VIEWS)/ctu_sector.lef
	$(PYTHON) scripts/outline_check.py channels --def $(TOP_DIR)/$(TOP_STAGE).def --lef $(CELL_LEF) $(TOP_VIEWS)/ctu_sector.lef \
	    --limit $(CHANNEL_LIMIT)

# Flat timing of the top with the sectors' own netlists and parasitics, in every mode of the top at every
# extracted corner, each mode and corner in a session of its own
FLAT_MODES := $(call level_modes,ctu_top)
FLAT_CORNERS := $(SPEF_CORNERS)

check-flat-timing: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(TOP_NETLIST) $(TOP_SPEFS) $(SRAM_VIEWS)
	@mkdir -p $(CHECKS)/flat
	@if [ -z "$(FLAT_MODES)" ]; then echo "FAIL flat timing: no mode constraints $(CONSTRAINT_DIR)/ctu_top_MODE.sdc"; exit 1; fi; \
	failed=""; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS)/flat/ctu_top_$${mode}_$${corner}.log; \
	    LEVEL=ctu_top MODE=$$mode CORNER=$$corner CONSTRAINTS=$(CONSTRAINT_DIR) \
	        REPORT=$(CHECKS)/flat/ctu_top_$${mode}_$${corner}.rpt $(LEVEL_FILES) \
	        $(call pnr_run,scripts/flat_timing.tcl,$$log); status=$$?; \
	    grep -E '^(flat|PASS|FAIL) ' $$log; \
	    [ $$status -eq 0 ] && grep -q "^PASS flat timing ctu_top $$mode $$corner$$" $$log || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "FAIL flat timing:$$failed"; exit 1; fi; \
	echo "PASS flat timing: $(FLAT_MODES) at $(FLAT_CORNERS)"

# Flat timing with the metal fill
# The extractor reads no fill, so each level's fill is also laid as ground wires (scripts/fill_grounded.tcl)
# and the flat timing above runs again on those layouts, in a folder of its own. Grounded fill couples at
# least as much as the floating fill does, so this bounds the fill's effect on timing.
FILL_CHECKS := $(BUILD)/checks_fill
FILL_SECTOR_SPEF_DIR := $(FILL_CHECKS)/spef
$(BUILD)/%/fill_grounded.def $(BUILD)/%/fill_grounded.v &: $(BUILD)/%/metal_fill.def scripts/fill_grounded.tcl
	BUILD_DIR=$(BUILD)/$* $(EXTRACT) scripts/fill_grounded.tcl > $(BUILD)/$*/fill_grounded.log 2>&1 \
	    || { tail -n 5 $(BUILD)/$*/fill_grounded.log; exit 1; }
	grep -q '^fill_grounded: ' $(BUILD)/$*/fill_grounded.log || { tail -n 5 $(BUILD)/$*/fill_grounded.log; exit 1; }

check-flat-timing-fill:
	@$(CHECK_MAKE) check-flat-timing CHECKS=$(FILL_CHECKS) SPEF_DIR=$(FILL_CHECKS)/spef SECTOR_SPEF_DIR=$(FILL_SECTOR_SPEF_DIR) \
	    SECTOR_STAGE=fill_grounded TOP_STAGE=fill_grounded

# Crosstalk estimate
# The router's coupling-aware timing of each level's routed database with its extracted parasitics, and of the
# flat top, in every mode at ss and ff. Each session times the level with coupling left out and then with
# CROSSTALK_COUPLING (2 is the tool's estimate of what a sign-off with crosstalk finds), so that only coupling
# differs. It is an estimate of delay alone: no noise or glitch check is made.
CROSSTALK_COUPLING := 2
CROSSTALK_CORNERS := ss ff
CROSSTALK_FILES = $(LEVEL_FILES) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    $(foreach corner,$(CROSSTALK_CORNERS),SECTOR_VIEW_$(corner)=$(TOP_VIEWS)/ctu_sector_$(corner).lib)
TOP_LAYOUT_LEFS := $(TOP_VIEWS)/$(SRAM_STORE).lef $(TOP_VIEWS)/$(SRAM_QUEUE).lef $(TOP_VIEWS)/ctu_sector.lef

# $(call crosstalk_sessions,LEVEL,VIEW,MODES,DATABASE,LEFS) runs one session per mode and corner and names
# those that failed in $$failed.
crosstalk_sessions = \
    if [ -z "$(3)" ]; then echo "FAIL crosstalk $(1) $(2): no mode constraints $(CONSTRAINT_DIR)/$(1)_MODE.sdc"; failed="$$failed $(1)/$(2)"; fi; \
    for mode in $(3); do for corner in $(CROSSTALK_CORNERS); do \
        log=$(CHECKS)/crosstalk/$(1)_$(2)_$${mode}_$${corner}.log; \
        LEVEL=$(1) VIEW=$(2) MODE=$$mode CORNER=$$corner COUPLING=$(CROSSTALK_COUPLING) CONSTRAINTS=$(CONSTRAINT_DIR) \
            LAYOUT_DB=$(4) LAYOUT_LEFS="$(5)" REPORT=$(CHECKS)/crosstalk/$(1)_$(2)_$${mode}_$${corner}.rpt $(CROSSTALK_FILES) \
            $(call pnr_run,scripts/crosstalk_timing.tcl,$$log); status=$$?; \
        grep -E "^(crosstalk $$mode|PASS|FAIL) " $$log; \
        [ $$status -eq 0 ] && grep -q "^PASS crosstalk $(1) $(2) $$mode $$corner$$" $$log || failed="$$failed $(1)/$(2)/$$mode/$$corner"; \
    done; done

check-crosstalk: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(BUILD)/ctu_sector/$(SECTOR_STAGE).odb $(TOP_NETLIST) $(TOP_SPEFS) \
        $(TOP_DIR)/$(TOP_STAGE).odb $(SRAM_VIEWS) $(TOP_LAYOUT_LEFS) $(TOP_VIEWS)/ctu_sector_ss.lib $(TOP_VIEWS)/ctu_sector_ff.lib
	@mkdir -p $(CHECKS)/crosstalk
	@failed=""; \
	$(call crosstalk_sessions,ctu_sector,layout,$(call level_modes,ctu_sector),$(BUILD)/ctu_sector/$(SECTOR_STAGE).odb,); \
	$(call crosstalk_sessions,ctu_top,layout,$(call level_modes,ctu_top),$(TOP_DIR)/$(TOP_STAGE).odb,$(TOP_LAYOUT_LEFS)); \
	$(call crosstalk_sessions,ctu_top,flat,$(call level_modes,ctu_top),,); \
	if [ -n "$$failed" ]; then echo "FAIL crosstalk estimate:$$failed"; exit 1; fi; \
	echo "PASS crosstalk estimate: both levels and the flat top at $(CROSSTALK_CORNERS), coupling $(CROSSTALK_COUPLING)"

# The sector alone, for trials on its layout
check-crosstalk-sector: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(BUILD)/ctu_sector/$(SECTOR_STAGE).odb
	@mkdir -p $(CHECKS)/crosstalk
	@failed=""; \
	$(call crosstalk_sessions,ctu_sector,layout,$(call level_modes,ctu_sector),$(BUILD)/ctu_sector/$(SECTOR_STAGE).odb,); \
	if [ -n "$$failed" ]; then echo "FAIL crosstalk estimate:$$failed"; exit 1; fi; \
	echo "PASS crosstalk estimate: ctu_sector at $(CROSSTALK_CORNERS), coupling $(CROSSTALK_COUPLING)"

# The top alone and the flat top, for a top whose sectors are the released ones
check-crosstalk-top: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(TOP_NETLIST) $(TOP_SPEFS) $(TOP_DIR)/$(TOP_STAGE).odb $(SRAM_VIEWS) \
        $(TOP_LAYOUT_LEFS) $(TOP_VIEWS)/ctu_sector_ss.lib $(TOP_VIEWS)/ctu_sector_ff.lib
	@mkdir -p $(CHECKS)/crosstalk
	@failed=""; \
	$(call crosstalk_sessions,ctu_top,layout,$(call level_modes,ctu_top),$(TOP_DIR)/$(TOP_STAGE).odb,$(TOP_LAYOUT_LEFS)); \
	$(call crosstalk_sessions,ctu_top,flat,$(call level_modes,ctu_top),,); \
	if [ -n "$$failed" ]; then echo "FAIL crosstalk estimate:$$failed"; exit 1; fi; \
	echo "PASS crosstalk estimate: ctu_top and the flat top at $(CROSSTALK_CORNERS), coupling $(CROSSTALK_COUPLING)"

# Tests of the checks: each must fail on its bad input in tests/cases
TESTS := $(CHECKS)/tests
expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "TEST FAIL $(3): the check passed a bad input"; exit 1; fi; \
    grep -q -- '$(4)' $(2) || { cat $(2); echo "TEST FAIL $(3): no '$(4)' in $(2)"; exit 1; }; \
    echo "TEST PASS $(3): $$(grep -m 1 -- '$(4)' $(2))"

test-checks: test-checks-sector test-checks-top test-check-event-wrap test-gds-fill

# The fill of the sector streamed with the kit's own .lyt, which has no fill layers, must be refused
test-gds-fill: $(BUILD)/ctu_sector/final/ctu_sector.def
	@mkdir -p $(TESTS)/stock_lyt
	@sed 's|<lef-files>.*</lef-files>|<lef-files>$(TECH_LEF)</lef-files><lef-files>$(CELL_LEF)</lef-files>|' $(KIT_LYT) \
	    > $(TESTS)/stock_lyt/ctu_sector.lyt
	@$(call gds_run,$(TESTS)/stock_lyt/ctu_sector.lyt,$<,ctu_sector,$(KIT_GDS),$(TESTS)/stock_lyt/ctu_sector.gds,$(TESTS)/stock_lyt/gds.log)
	@$(call expect_failure,klayout -zz -rd gds=$(TESTS)/stock_lyt/ctu_sector.gds -rd def_file=$< -r scripts/gds_fill.py,$(TESTS)/stock_lyt/fill.log,fill streamed with the stock .lyt,gds_fill: FAIL)

test-check-event-wrap:
	@mkdir -p $(TESTS)/rtl && sed -f tests/cases/stopping_event_number.sed $(filter %/ctu_event_builder.sv,$(TOP_RTL)) > $(TESTS)/rtl/ctu_event_builder.sv
	@$(call expect_failure,$(CHECK_MAKE) check-event-wrap CHECKS=$(TESTS) \
	    TOP_RTL="$(patsubst %/ctu_event_builder.sv,$(TESTS)/rtl/ctu_event_builder.sv,$(TOP_RTL))",$(TESTS)/event_wrap.log,event number wrap with a counter that stops at 0xFFFFFF,FAIL event number wrap)

test-check-power-review:
	@mkdir -p $(TESTS)/power_rtl && sed -f tests/cases/ungated_status_clear.sed $(filter %/ctu_ring_node.sv,$(TOP_RTL)) \
	    > $(TESTS)/power_rtl/ctu_ring_node.sv
	@if cmp -s $(filter %/ctu_ring_node.sv,$(TOP_RTL)) $(TESTS)/power_rtl/ctu_ring_node.sv; then \
	    echo "TEST FAIL power change review: tests/cases/ungated_status_clear.sed changed nothing"; exit 1; fi
	@$(call expect_failure,$(CHECK_MAKE) check-power-review CHECKS=$(TESTS) \
	    TOP_RTL="$(patsubst %/ctu_ring_node.sv,$(TESTS)/power_rtl/ctu_ring_node.sv,$(TOP_RTL))",$(TESTS)/power_review.log,review bench with the STATUS clearing write left out of its gate enable,FAIL power change review)

test-check-reset-split:
	@mkdir -p $(TESTS)/split_rtl && sed -f tests/cases/sticky_request.sed $(filter %/ctu_apb_bridge.sv,$(TOP_RTL)) \
	    > $(TESTS)/split_rtl/ctu_apb_bridge.sv
	@if cmp -s $(filter %/ctu_apb_bridge.sv,$(TOP_RTL)) $(TESTS)/split_rtl/ctu_apb_bridge.sv; then \
	    echo "TEST FAIL reset split: tests/cases/sticky_request.sed changed nothing"; exit 1; fi
	@$(call expect_failure,$(CHECK_MAKE) check-reset-split CHECKS=$(TESTS) \
	    TOP_RTL="$(patsubst %/ctu_apb_bridge.sv,$(TESTS)/split_rtl/ctu_apb_bridge.sv,$(TOP_RTL))",$(TESTS)/reset_split.log,bridge whose request stays high outside APB_REQUEST,FAIL reset split)

# The top alone meets the estimate at coupling 2 in func mode at ss, so it must fail at 4, the most that the
# tool takes. A session without the tool's hook must fail too.
CROSSTALK_TEST_COUPLING := 4
crosstalk_top_session = env LEVEL=ctu_top VIEW=layout MODE=func CORNER=ss CONSTRAINTS=$(CONSTRAINT_DIR) \
    LAYOUT_DB=$(TOP_DIR)/$(TOP_STAGE).odb LAYOUT_LEFS="$(TOP_LAYOUT_LEFS)" $(CROSSTALK_FILES) $(1) $(PNR) scripts/crosstalk_timing.tcl

test-crosstalk: $(TOP_NETLIST) $(TOP_SPEFS) $(TOP_DIR)/$(TOP_STAGE).odb $(SRAM_VIEWS) $(TOP_LAYOUT_LEFS) \
        $(TOP_VIEWS)/ctu_sector_ss.lib
	@mkdir -p $(TESTS)/crosstalk && : > $(TESTS)/crosstalk/no_hooks.tcl
	@$(call expect_failure,$(call crosstalk_top_session,COUPLING=$(CROSSTALK_TEST_COUPLING) REPORT=$(TESTS)/crosstalk/coupling.rpt),$(TESTS)/crosstalk/coupling.log,crosstalk estimate of the top at coupling $(CROSSTALK_TEST_COUPLING),FAIL func ss setup)
	@$(call expect_failure,$(call crosstalk_top_session,COUPLING=$(CROSSTALK_COUPLING) REPORT=$(TESTS)/crosstalk/no_hooks.rpt TIMING_HOOKS=$(TESTS)/crosstalk/no_hooks.tcl),$(TESTS)/crosstalk/no_hooks.log,crosstalk estimate without the tool's hook,FAIL crosstalk ctu_top layout func ss: invalid command name)

test-check-reset-x-rtl:
	@mkdir -p $(TESTS)/rtl && sed -f tests/cases/unreset_daq_valid.sed $(filter %/ctu_event_store.sv,$(TOP_RTL)) > $(TESTS)/rtl/ctu_event_store.sv
	@$(call expect_failure,$(CHECK_MAKE) check-reset-x-rtl CHECKS=$(TESTS) \
	    TOP_RTL="$(patsubst %/ctu_event_store.sv,$(TESTS)/rtl/ctu_event_store.sv,$(TOP_RTL))",$(TESTS)/unreset.log,reset check on an event store without reset of daq_valid,RESET_X unknown daq_valid)

test-checks-sector: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(BUILD)/ctu_sector/floorplan.v $(BUILD)/ctu_sector/floorplan.def \
        $(BUILD)/ctu_sector/synth.v test-check-reset-x-rtl
	@mkdir -p $(TESTS)
	@$(PYTHON) tests/cases/break_scan_chain.py $(SECTOR_NETLIST) $(TESTS)/broken_chain.v
	@$(call expect_failure,$(CHECK_MAKE) check-scan-sector SECTOR_NETLIST=$(TESTS)/broken_chain.v \
	    CHECKS=$(TESTS),$(TESTS)/broken_chain.log,scan shift on a cut chain,FAIL scan shift ctu_sector)
	@$(PYTHON) tests/cases/reset_from_scan_flop.py $(SECTOR_NETLIST) $(TESTS)/reset_from_flop.v
	@$(call expect_failure,$(CHECK_MAKE) check-scan-sector SECTOR_NETLIST=$(TESTS)/reset_from_flop.v \
	    CHECKS=$(TESTS),$(TESTS)/reset_from_flop.log,scan shift with a reset from a scan flop,SCAN reset samples while shifting [1-9])
	@$(call expect_failure,$(CHECK_MAKE) check-clock-sector CLOCK_INSERTION_LIMIT=$(TIGHT_INSERTION_LIMIT) \
	    CLOCK_SKEW_LIMIT=$(TIGHT_SKEW_LIMIT) CHECKS=$(TESTS),$(TESTS)/clock_tight.log,clock report under tight limits,FAIL trig_clk insertion)
	@$(call expect_failure,$(CHECK_MAKE) check-hold-sector HOLD_SHARE_LIMIT=$(TIGHT_HOLD_SHARE_LIMIT) CHECKS=$(TESTS),$(TESTS)/hold_tight.log,hold buffers under a tight limit,FAIL hold buffers ctu_sector)
	@mkdir -p $(TESTS)/no_modes && cp constraints/ctu_sector_common.sdc $(TESTS)/no_modes/
	@$(call expect_failure,$(CHECK_MAKE) check-clock-sector CONSTRAINT_DIR=$(TESTS)/no_modes CHECKS=$(TESTS),$(TESTS)/no_modes.log,clock report without mode constraints,FAIL clock report ctu_sector: no mode constraints)
	@$(PYTHON) tests/cases/shrink_core.py $(BUILD)/ctu_sector/floorplan.def $(TESTS)/shrunk_core.def
	@$(call expect_failure,$(PYTHON) scripts/outline_check.py utilization --def $(TESTS)/shrunk_core.def --lef $(CELL_LEF) \
	    --netlist $(BUILD)/ctu_sector/synth.v --target $(SECTOR_UTILIZATION) --tolerance $(SECTOR_UTILIZATION_TOLERANCE),$(TESTS)/utilization.log,utilization of a smaller core,FAIL sector utilization)
	@mkdir -p $(TESTS)/constraints && cp constraints/*.sdc $(TESTS)/constraints/ \
	    && sed -i -f tests/cases/fast_clock.sed $(TESTS)/constraints/ctu_sector_func.sdc
	@$(call expect_failure,env LEVEL=ctu_sector MODE=func CORNER=ss CONSTRAINTS=$(TESTS)/constraints REPORT=$(TESTS)/fast_clock.rpt \
	    $(LEVEL_FILES) $(PNR) scripts/flat_timing.tcl,$(TESTS)/fast_clock.log,flat timing at a 6 ns clock,FAIL func ss setup)
	@$(call expect_failure,env LEVEL=ctu_sector MODE=func CORNER=ss REPORT=$(TESTS)/no_spef.rpt $(LEVEL_FILES) \
	    SECTOR_SPEF_ss=$(TESTS)/missing.spef $(PNR) scripts/flat_timing.tcl,$(TESTS)/no_spef.log,flat timing without parasitics,FAIL flat timing ctu_sector func ss: SECTOR_SPEF_ss: no file)

test-checks-top: $(SECTOR_NETLIST) $(TOP_NETLIST) $(TOP_DIR)/$(TOP_STAGE).def $(TOP_VIEWS)/ctu_sector.lef \
        test-check-budgets
	@mkdir -p $(TESTS)
	@$(PYTHON) tests/cases/break_scan_chain.py $(TOP_NETLIST) $(TESTS)/broken_top_chain.v
	@$(call expect_failure,$(CHECK_MAKE) check-scan-chip TOP_NETLIST=$(TESTS)/broken_top_chain.v \
	    CHECKS=$(TESTS),$(TESTS)/broken_top_chain.log,chip scan shift on a cut chain,FAIL scan shift chip)
	@$(PYTHON) tests/cases/unreset_control.py $(SECTOR_NETLIST) $(TESTS)/unreset_mrg_valid.v mrg_valid
	@$(call expect_failure,$(CHECK_MAKE) check-reset-x-netlist SECTOR_NETLIST=$(TESTS)/unreset_mrg_valid.v \
	    CHECKS=$(TESTS),$(TESTS)/unreset_mrg_valid.log,netlist reset check with mrg_valid unreset,RESET_X unknown u_sector)
	@$(PYTHON) tests/cases/move_sector.py $(TOP_DIR)/$(TOP_STAGE).def $(TESTS)/moved_sector.def
	@$(call expect_failure,$(PYTHON) scripts/outline_check.py channels --def $(TESTS)/moved_sector.def --lef $(CELL_LEF) \
	    $(TOP_VIEWS)/ctu_sector.lef --limit $(CHANNEL_LIMIT),$(TESTS)/channels.log,channels with sector 1 moved up,FAIL channel u_sector0 to u_sector1)
	@$(call expect_failure,$(CHECK_MAKE) check-clock-top CLOCK_TAP_LIMIT=$(TIGHT_TAP_LIMIT) CHECKS=$(TESTS),$(TESTS)/taps_tight.log,clock report with no tap difference allowed,FAIL taps)

# Flat timing and hold buffers of the top under the bad inputs of the sector's tests. The changed top runs
# these in place of the sector's tests, since its sectors are the released ones.
test-flat-timing-top: $(SECTOR_NETLIST) $(SECTOR_SPEFS) $(TOP_NETLIST) $(TOP_SPEFS) $(SRAM_VIEWS)
	@mkdir -p $(TESTS)/top_constraints && cp constraints/*.sdc $(TESTS)/top_constraints/ \
	    && sed -i -f tests/cases/fast_clock.sed $(TESTS)/top_constraints/ctu_top_func.sdc
	@$(call expect_failure,env LEVEL=ctu_top MODE=func CORNER=ss CONSTRAINTS=$(TESTS)/top_constraints REPORT=$(TESTS)/top_fast_clock.rpt \
	    $(LEVEL_FILES) $(PNR) scripts/flat_timing.tcl,$(TESTS)/top_fast_clock.log,flat timing of the top at a 6 ns clock,FAIL func ss setup)
	@$(call expect_failure,env LEVEL=ctu_top MODE=func CORNER=ss REPORT=$(TESTS)/top_no_spef.rpt $(LEVEL_FILES) \
	    TOP_SPEF_ss=$(TESTS)/missing.spef $(PNR) scripts/flat_timing.tcl,$(TESTS)/top_no_spef.log,flat timing of the top without its parasitics,FAIL flat timing ctu_top func ss: TOP_SPEF_ss: no file)

test-hold-top: $(TOP_NETLIST) $(TOP_FLOORPLAN_NETLIST)
	@mkdir -p $(TESTS)
	@$(call expect_failure,$(CHECK_MAKE) check-hold-top HOLD_SHARE_LIMIT=$(TIGHT_HOLD_SHARE_LIMIT) CHECKS=$(TESTS),$(TESTS)/hold_tight_top.log,hold buffers of the top under a tight limit,FAIL hold buffers ctu_top)

include scripts/budgets.mk
include scripts/power.mk
include scripts/density.mk
