# Crosstalk repair trial on the sector (run record 027). Not part of 'all' or 'signoff': it writes
# build/ctu_sector/crosstalk_eco.* beside the ECO stage, which it leaves as it is.
CROSSTALK_ECO := $(BUILD)/ctu_sector/crosstalk_eco
CROSSTALK_ECO_CHECKS := $(CROSSTALK_ECO)_checks

$(CROSSTALK_ECO).odb $(CROSSTALK_ECO).def $(CROSSTALK_ECO).v &: $(BUILD)/ctu_sector/eco.odb flow/ctu_sector/crosstalk_eco.tcl \
        flow/ctu_sector/setup.tcl $(FLOW_LIB) $(TIMING_HOOKS) $(ctu_sector_SDC)
	BUILD_DIR=$(BUILD)/ctu_sector COUPLING=$(CROSSTALK_COUPLING) \
	    $(call pnr_run,flow/ctu_sector/crosstalk_eco.tcl,$(CROSSTALK_ECO).log) || { tail -n 5 $(CROSSTALK_ECO).log; exit 1; }
	@grep -E '^crosstalk_eco: ' $(CROSSTALK_ECO).log

# The trial's layout through the sector's part of the crosstalk check, with its own parasitics. Each session
# also gives the plain setup and hold of its mode and corner.
crosstalk-eco-sector: $(CROSSTALK_ECO).def
	@$(CHECK_MAKE) check-crosstalk-sector CHECKS=$(CROSSTALK_ECO_CHECKS) SPEF_DIR=$(CROSSTALK_ECO_CHECKS)/spef \
	    SECTOR_STAGE=crosstalk_eco
