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

# The top's copies of the macro LEFs state a gate area for every input on its pin's layer, which antenna
# repair needs (scripts/lef_gate_area.awk says why).
lef_gate_area = awk -f scripts/lef_gate_area.awk

$(TOP_VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef scripts/lef_gate_area.awk
	mkdir -p $(@D)
	$(lef_gate_area) $< > $@

$(TOP_VIEWS)/ctu_sector.lef: $(BUILD)/ctu_sector/abstract/ctu_sector.lef scripts/lef_gate_area.awk
	mkdir -p $(@D)
	$(lef_gate_area) $< > $@

$(TOP_VIEWS)/ctu_sector%: $(BUILD)/ctu_sector/abstract/ctu_sector%
	mkdir -p $(@D)
	cp $< $@

all: $(BUILD)/ctu_top/final/ctu_top.gds $(BUILD)/ctu_top/reports/eco_taps.rpt
synth: $(BUILD)/ctu_top/synth.v
floorplan: $(BUILD)/ctu_top/floorplan.def
place: $(BUILD)/ctu_top/place.def
cts: $(BUILD)/ctu_top/clock.def
route: $(BUILD)/ctu_top/detail_route.def
gds: $(BUILD)/ctu_top/final/ctu_top.gds
.PHONY: pdn hold global-route antenna eco clock-report top clean-top
pdn: $(BUILD)/ctu_top/pdn.def
hold: $(BUILD)/ctu_top/hold.def
global-route: $(BUILD)/ctu_top/global_route.def
antenna: $(BUILD)/ctu_top/antenna.def
eco: $(BUILD)/ctu_top/eco.def
top: $(BUILD)/ctu_top/final/ctu_top.gds

$(BUILD)/ctu_top/synth.sum: $(ctu_top_VIEW_FILES)
$(BUILD)/ctu_top/floorplan.sum: $(ctu_top_VIEW_FILES)
$(BUILD)/ctu_top/place.sum: $(BUILD)/ctu_top/pdn.def

# The power grid, a stage of the top's own between floorplan and placement
$(BUILD)/ctu_top/pdn.sum: $(BUILD)/ctu_top/floorplan.def FORCE
	@$(call record_inputs,$(filter-out FORCE,$^) flow/ctu_top/setup.tcl flow/ctu_top/pdn.tcl $(FLOW_LIB),$(PNR))

$(BUILD)/ctu_top/pdn.odb $(BUILD)/ctu_top/pdn.def &: $(BUILD)/ctu_top/pdn.sum
	BUILD_DIR=$(BUILD)/ctu_top $(call pnr_run,flow/ctu_top/pdn.tcl,$(BUILD)/ctu_top/pdn.log)

# After the tree: hold repair, global route, antennas, detailed route, fill and the ECO on the routed layout
# $(call top_stage,STAGE,PREVIOUS) runs flow/ctu_top/STAGE.tcl on the database of the stage before.
define top_stage
$(BUILD)/ctu_top/$(1).sum: $(BUILD)/ctu_top/$(2).def FORCE
	@$$(call record_inputs,$$(filter-out FORCE,$$^) flow/ctu_top/setup.tcl flow/ctu_top/$(1).tcl $$(FLOW_LIB) $$(ctu_top_SDC),$$(PNR))

$(BUILD)/ctu_top/$(1).odb $(BUILD)/ctu_top/$(1).def &: $(BUILD)/ctu_top/$(1).sum
	BUILD_DIR=$(BUILD)/ctu_top $$(call pnr_run,flow/ctu_top/$(1).tcl,$(BUILD)/ctu_top/$(1).log)
endef
$(eval $(call top_stage,hold,clock))
$(eval $(call top_stage,global_route,hold))
$(eval $(call top_stage,antenna,global_route))
$(eval $(call top_stage,detail_route,antenna))
$(eval $(call top_stage,fill,detail_route))
$(eval $(call top_stage,eco,fill))

# The ECO times the filled layout on parasitics from the extractor that sign-off uses
$(BUILD)/ctu_top/fill_%.spef: $(BUILD)/ctu_top/fill.def scripts/write_spef.tcl
	BUILD_DIR=$(BUILD)/ctu_top STAGE=fill CORNER=$* SPEF=$@ $(EXTRACT) scripts/write_spef.tcl > $(basename $@).log 2>&1 \
	    || { tail -n 5 $(basename $@).log; exit 1; }
	grep -q '^spef: ' $(basename $@).log || { tail -n 5 $(basename $@).log; exit 1; }
$(BUILD)/ctu_top/eco.sum: $(BUILD)/ctu_top/fill_ss.spef $(BUILD)/ctu_top/fill_ff.spef

# Clock arrivals of the routed top at each tap and register, func mode at ss
$(BUILD)/ctu_top/reports/eco_taps.rpt: $(BUILD)/ctu_top/eco.def flow/ctu_top/taps.tcl
	BUILD_DIR=$(BUILD)/ctu_top STAGE=eco $(call pnr_run,flow/ctu_top/taps.tcl,$(BUILD)/ctu_top/taps.log)
clock-report: $(BUILD)/ctu_top/reports/eco_taps.rpt

# GDS of the top: the metal fill stage's DEF with the kit's cells, the SRAMs and the sector's own GDS, whose
# pins are already on drawn metal. The LEF paths are absolute, since the .lyt reads them from the DEF's folder.
SECTOR_GDS := $(BUILD)/ctu_sector/final/ctu_sector.gds
ctu_top_GDS_FILES := $(SRAM_DIR)/gds/$(SRAM_STORE).gds $(SRAM_DIR)/gds/$(SRAM_QUEUE).gds $(SECTOR_GDS)
ctu_top_GDS_LEFS := $(abspath $(TOP_VIEWS)/$(SRAM_STORE).lef $(TOP_VIEWS)/$(SRAM_QUEUE).lef $(TOP_VIEWS)/ctu_sector.lef)
TOP_FINAL := $(BUILD)/ctu_top/final
$(TOP_FINAL)/ctu_top.gds $(TOP_FINAL)/ctu_top.def $(TOP_FINAL)/ctu_top.v &: $(BUILD)/ctu_top/metal_fill.def $(SECTOR_GDS) scripts/gds_pins.py \
        scripts/gds_fill.py
	mkdir -p $(TOP_FINAL)
	cp $(BUILD)/ctu_top/metal_fill.def $(TOP_FINAL)/ctu_top.def
	cp $(BUILD)/ctu_top/metal_fill.v $(TOP_FINAL)/ctu_top.v
	$(call level_lyt,$(TECH_LEF) $(CELL_LEF) $(ctu_top_GDS_LEFS),$(TOP_FINAL)/ctu_top.lyt)
	$(call gds_run,$(TOP_FINAL)/ctu_top.lyt,$(TOP_FINAL)/ctu_top.def,ctu_top,$(KIT_GDS) $(ctu_top_GDS_FILES),$(TOP_FINAL)/ctu_top.gds,$(TOP_FINAL)/gds.log)
	$(call gds_fill_run,$(TOP_FINAL)/ctu_top.gds,$(TOP_FINAL)/ctu_top.def,$(TOP_FINAL)/gds.log)

# The top's met5 fill keeps clear of the sectors' kept met4 wires too
$(BUILD)/ctu_top/metal_fill.sum: $(BUILD)/ctu_sector/metal_fill_keepout.txt

clean: clean-top
clean-top:
	rm -rf $(BUILD)/ctu_top/synth* $(BUILD)/ctu_top/views $(BUILD)/ctu_top/floorplan.* $(BUILD)/ctu_top/pdn.* \
	    $(BUILD)/ctu_top/place.* $(BUILD)/ctu_top/clock.* $(BUILD)/ctu_top/hold.* $(BUILD)/ctu_top/global_route.* \
	    $(BUILD)/ctu_top/antenna.* $(BUILD)/ctu_top/detail_route.* $(BUILD)/ctu_top/fill.* $(BUILD)/ctu_top/eco.* \
	    $(BUILD)/ctu_top/metal_fill.* \
	    $(TOP_FINAL)

# Pictures of the routed levels for the documents
doc/images/ctu_top.png: $(TOP_FINAL)/ctu_top.def flow/ctu_top/picture.tcl
	mkdir -p $(@D)
	export PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(ctu_top_GDS_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@; \
	    $(call viewer_run,source flow/ctu_top/picture.tcl,$(BUILD)/ctu_top/picture.log)

doc/images/ctu_sector.png: $(BUILD)/ctu_sector/final/ctu_sector.def flow/ctu_top/picture.tcl
	mkdir -p $(@D)
	export PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=400; \
	    $(call viewer_run,source flow/ctu_top/picture.tcl,$(BUILD)/ctu_top/picture_sector.log)

pictures: doc/images/ctu_top.png doc/images/ctu_sector.png
