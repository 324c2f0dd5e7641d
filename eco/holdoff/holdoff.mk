# Release 1.4: the camera hold-off, an ECO on the routed top of release 1.3
# The RTL and testbench changes are patches, applied here to copies under build/, so that rtl/ and tb/ still
# build release 1.3 exactly.

HOLDOFF := $(BUILD)/ctu_top_holdoff
HOLDOFF_SRC := $(HOLDOFF)/src
HOLDOFF_PATCHES := eco/holdoff/rtl.patch eco/holdoff/tb.patch
HOLDOFF_RTL := $(addprefix $(HOLDOFF_SRC)/,$(ctu_top_RTL))
HOLDOFF_TB := $(HOLDOFF_SRC)/tb

.PHONY: holdoff-src

# Patched copies of rtl/ and tb/
$(HOLDOFF_SRC)/patch.sum: FORCE
	@$(call record_inputs,$(HOLDOFF_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)),patch -p1)

$(HOLDOFF_SRC)/applied: $(HOLDOFF_SRC)/patch.sum
	rm -rf $(HOLDOFF_SRC)/rtl $(HOLDOFF_SRC)/tb
	mkdir -p $(HOLDOFF_SRC)
	cp -r rtl tb $(HOLDOFF_SRC)/
	for patch in $(HOLDOFF_PATCHES); do \
	    patch -d $(HOLDOFF_SRC) -p1 --forward --no-backup-if-mismatch < $$patch > $(HOLDOFF_SRC)/patch.log 2>&1 \
	        || { cat $(HOLDOFF_SRC)/patch.log; exit 1; }; \
	done
	touch $@

$(HOLDOFF_RTL): $(HOLDOFF_SRC)/applied ;

holdoff-src: $(HOLDOFF_SRC)/applied
