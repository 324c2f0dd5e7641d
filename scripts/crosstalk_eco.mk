# Crosstalk repair trials on the sector (run record 027, made before the flow's own repairs under the estimate
# of run record 028). Not part of 'all' or 'signoff': each writes
# build/ctu_sector/TRIAL.* beside the ECO stage, which it leaves as it is, and runs the sector's part of the
# crosstalk check on it with its own parasitics. Each session also gives the plain setup and hold of its mode
# and corner.
#   crosstalk-eco-sector      repair under coupling (flow/ctu_sector/crosstalk_eco.tcl); CROSSTALK_HOLD_MARGIN=0.02
#                             also repairs hold under coupling
#   crosstalk-spacing-sector  twice the spacing on the long nets of the worst paths, routed again
#                             (flow/ctu_sector/crosstalk_spacing.tcl)
CROSSTALK_HOLD_MARGIN :=

# $(call crosstalk_trial,TRIAL,TARGET)
define crosstalk_trial
$(BUILD)/ctu_sector/$(1).odb $(BUILD)/ctu_sector/$(1).def $(BUILD)/ctu_sector/$(1).v &: $(BUILD)/ctu_sector/eco.odb \
        flow/ctu_sector/$(1).tcl flow/ctu_sector/setup.tcl $(FLOW_LIB) $(TIMING_HOOKS) $(ctu_sector_SDC)
	BUILD_DIR=$(BUILD)/ctu_sector COUPLING=$(CROSSTALK_COUPLING) HOLD_MARGIN=$(CROSSTALK_HOLD_MARGIN) \
	    $$(call pnr_run,flow/ctu_sector/$(1).tcl,$(BUILD)/ctu_sector/$(1).log) || { tail -n 5 $(BUILD)/ctu_sector/$(1).log; exit 1; }
	@grep -E '^$(1): ' $(BUILD)/ctu_sector/$(1).log

$(2): $(BUILD)/ctu_sector/$(1).def
	@$$(CHECK_MAKE) check-crosstalk-sector CHECKS=$(BUILD)/ctu_sector/$(1)_checks SPEF_DIR=$(BUILD)/ctu_sector/$(1)_checks/spef \
	    SECTOR_STAGE=$(1)
endef
$(eval $(call crosstalk_trial,crosstalk_eco,crosstalk-eco-sector))
$(eval $(call crosstalk_trial,crosstalk_spacing,crosstalk-spacing-sector))

# Stage by stage change under coupling of the worst setup paths at ss and hold paths at ff (func mode) of a
# sector layout, and the wire, coupling and neighbours of each net whose stage changes by 0.1 ns or more.
#   make crosstalk-paths-sector [CROSSTALK_STAGE=crosstalk_eco CROSSTALK_SPEF_DIR=build/ctu_sector/crosstalk_eco_checks/spef]
CROSSTALK_STAGE := eco
CROSSTALK_SPEF_DIR = $(SECTOR_SPEF_DIR)
CROSSTALK_PATH_ENDS := 2
CROSSTALK_PATHS := $(BUILD)/ctu_sector/$(CROSSTALK_STAGE)_crosstalk_paths

crosstalk-paths-sector: $(BUILD)/ctu_sector/$(CROSSTALK_STAGE).def $(CROSSTALK_SPEF_DIR)/ctu_sector_ss.spef $(CROSSTALK_SPEF_DIR)/ctu_sector_ff.spef
	@mkdir -p $(CROSSTALK_PATHS)
	@for side in setup:ss hold:ff; do \
	    corner=$${side#*:}; \
	    env SIDE=$${side%:*} CORNER=$$corner MODE=func COUPLING=$(CROSSTALK_COUPLING) ENDS=$(CROSSTALK_PATH_ENDS) \
	        LAYOUT_DB=$(BUILD)/ctu_sector/$(CROSSTALK_STAGE).odb SPEF=$(CROSSTALK_SPEF_DIR)/ctu_sector_$$corner.spef \
	        TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	        $(call pnr_run,scripts/crosstalk_stages.tcl,$(CROSSTALK_PATHS)/$${side%:*}.log) || { tail -n 5 $(CROSSTALK_PATHS)/$${side%:*}.log; exit 1; }; \
	    grep -E '^(path|    stage) ' $(CROSSTALK_PATHS)/$${side%:*}.log || { tail -n 5 $(CROSSTALK_PATHS)/$${side%:*}.log; exit 1; }; \
	    nets=$$(awk '/^    stage / && ($$(NF-2) ~ /^\(\+0\.[1-9]|^\(\+[1-9]|^\(-0\.[1-9]|^\(-[1-9]/) {print $$NF}' $(CROSSTALK_PATHS)/$${side%:*}.log | sort -u); \
	    $(PYTHON) scripts/crosstalk_nets.py --def $(BUILD)/ctu_sector/$(CROSSTALK_STAGE).def \
	        --spef $(CROSSTALK_SPEF_DIR)/ctu_sector_$$corner.spef --long 200 $$nets || exit 1; \
	done
