# Top level: the spine's own logic with the four sectors as hardened blocks

ctu_top_RTL := \
    rtl/ctu_clock_gate.sv \
    rtl/ctu_clock_mux.sv \
    rtl/ctu_sync.sv \
    rtl/ctu_reset_sync.sv \
    rtl/ctu_merge_node.sv \
    rtl/ctu_link_fifo.sv \
    rtl/ctu_delay_add.sv \
    rtl/ctu_sector_merge.sv \
    rtl/ctu_tag_fanout.sv \
    rtl/ctu_ring_node.sv \
    rtl/ctu_sector.sv \
    rtl/ctu_sram_512x32.sv \
    rtl/ctu_sram_256x32.sv \
    rtl/ctu_top_merge.sv \
    rtl/ctu_window.sv \
    rtl/ctu_subarray.sv \
    rtl/ctu_event_builder.sv \
    rtl/ctu_event_store.sv \
    rtl/ctu_tag_queue.sv \
    rtl/ctu_apb_bridge.sv \
    rtl/ctu_ring_master.sv \
    rtl/ctu_top.sv
ctu_top_SDC := constraints/ctu_top_func.sdc constraints/ctu_top_shift.sdc constraints/ctu_top_capture.sdc
ctu_top_SYNTH_SDC := constraints/ctu_top_func.sdc
ctu_top_BLACKBOXES := ctu_sector
ctu_top_KEEP_MODULES :=

# Macro views read by the top's synthesis and layout
# The SRAM Liberty copies drop the 0.04 ns cap on addr0, addr1 and wmask0, which stops repair at the slow
# corner; the SDC holds those pins to its own limit. The sector's views are its abstract and timing models.
TOP_VIEWS := $(BUILD)/ctu_top/views
SRAM_STORE := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_QUEUE := sky130_sram_1kbyte_1rw1r_32x256_8
ctu_top_VIEW_FILES := \
    $(TOP_VIEWS)/$(SRAM_STORE).lef $(TOP_VIEWS)/$(SRAM_STORE).lib \
    $(TOP_VIEWS)/$(SRAM_QUEUE).lef $(TOP_VIEWS)/$(SRAM_QUEUE).lib \
    $(TOP_VIEWS)/ctu_sector.lef $(TOP_VIEWS)/ctu_sector_ss.lib $(TOP_VIEWS)/ctu_sector_tt.lib $(TOP_VIEWS)/ctu_sector_ff.lib
ctu_top_MACRO_LIBS := $(TOP_VIEWS)/$(SRAM_STORE).lib $(TOP_VIEWS)/$(SRAM_QUEUE).lib $(TOP_VIEWS)/ctu_sector_ss.lib
ctu_top_MACRO_LEFS := $(TOP_VIEWS)/$(SRAM_STORE).lef $(TOP_VIEWS)/$(SRAM_QUEUE).lef $(TOP_VIEWS)/ctu_sector.lef

$(TOP_VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(TOP_VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/ctu_sector%: $(BUILD)/ctu_sector/abstract/ctu_sector%
	mkdir -p $(@D)
	cp $< $@

all: $(BUILD)/ctu_top/clock.def
synth: $(BUILD)/ctu_top/synth.v
floorplan: $(BUILD)/ctu_top/floorplan.def
place: $(BUILD)/ctu_top/place.def
cts: $(BUILD)/ctu_top/clock.def
.PHONY: pdn clean-top
pdn: $(BUILD)/ctu_top/pdn.def

$(BUILD)/ctu_top/synth.sum: $(ctu_top_VIEW_FILES)
$(BUILD)/ctu_top/floorplan.sum: $(ctu_top_VIEW_FILES)
$(BUILD)/ctu_top/place.sum: $(BUILD)/ctu_top/pdn.def

# The power grid, a stage of the top's own between floorplan and placement
$(BUILD)/ctu_top/pdn.sum: $(BUILD)/ctu_top/floorplan.def FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_top/setup.tcl flow/ctu_top/pdn.tcl $(FLOW_LIB),$(PNR))

$(BUILD)/ctu_top/pdn.odb $(BUILD)/ctu_top/pdn.def &: $(BUILD)/ctu_top/pdn.sum
	BUILD_DIR=$(BUILD)/ctu_top $(call pnr_run,flow/ctu_top/pdn.tcl,$(BUILD)/ctu_top/pdn.log)

clean: clean-top
clean-top:
	rm -rf $(BUILD)/ctu_top/synth* $(BUILD)/ctu_top/views $(BUILD)/ctu_top/floorplan.* $(BUILD)/ctu_top/pdn.* \
	    $(BUILD)/ctu_top/place.* $(BUILD)/ctu_top/clock.*
