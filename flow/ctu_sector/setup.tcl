# ctu_sector settings, sourced by each stage script
set level ctu_sector
set build_dir $env(BUILD_DIR)
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

# Kit
set platform $env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create \
    slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# Floorplan
# The outline of RTL freeze, which gives 52% utilization
set die_size {465.06 930.12}
set core_margin {4.6 5.44}
set signal_layers met1-met4
set clock_layers met3-met4

# Constraints
set func_sdc constraints/ctu_sector_func.sdc
set scan_enable scan_en

# Clock tree
set cts_max_skew 0.05

# Scan
set scan_chains 4
set scan_band 12.0

# Placement
set place_density 0.62
set output_buffer sky130_fd_sc_hd__buf_16

# Crosstalk
# Repairs up to the clock tree and the last one on the routed sector time with the router's coupling estimate
# at this factor, which is the crosstalk check's. Under it a hold margin pays for coupling twice, so the tree's
# hold repair keeps 0.05 ns in hand, not 0.1.
set crosstalk_coupling 2
set aim_hold_margin 0.05

# ECO on the routed sector
set eco_setup_margin 0.2
set eco_hold_margin 0.1
