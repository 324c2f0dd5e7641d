# ctu_top, scan capture mode

# clocks
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Both root muxes pass scan_clk. The trig_clk and pclk registers then share one clock, and the paths
# between them are timed with no exception, which checks hold across the two trees.
set_case_analysis 1 [get_ports scan_mode]

# The functional clocks are stopped while the tester runs scan_clk.
set_case_analysis 0 [get_ports {trig_clk pclk}]

# drivers and loads
set data_inputs [get_ports {trg_valid* trg_data* tag_ready* daq_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set data_outputs [get_ports {trg_ready* tag_valid* tag_data* daq_valid daq_data* apb_prdata* apb_pready apb_pslverr}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {trig_rst_n presetn scan_in* scan_en}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports scan_clk]
set_load 0.015 $data_outputs
set_load 0.015 [get_ports scan_out*]

# The SRAMs' Liberty caps addr0, addr1 and wmask0 at 0.04 ns, which no cell meets at ss. The whole
# design is held to this limit instead, and the flow reads a copy of the views without the pin caps.
set_max_transition 0.75 [current_design]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their arcs take 10% either way at every corner.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set scan_clk_edge [at_mean_arrival scan_clk]

# functional ports, on the tester's clock
set_input_delay {*}$scan_clk_edge -max 10.0 $data_inputs
set_input_delay {*}$scan_clk_edge -min 0.0 $data_inputs
set_output_delay {*}$scan_clk_edge -max 10.0 $data_outputs
set_output_delay {*}$scan_clk_edge -min 0.0 $data_outputs

# scan enable
# scan_en is not held in this mode. It is timed as an input on the tester's clock, so that its switch
# between shift and capture is timed at every scan flop and clock gate, sectors included.
set_input_delay {*}$scan_clk_edge -max 10.0 [get_ports scan_en]
set_input_delay {*}$scan_clk_edge -min 0.0 [get_ports scan_en]

# scan chains
set_input_delay {*}$scan_clk_edge -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan_clk_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_clk_edge -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_clk_edge -min 0.0 [get_ports scan_out*]

# asynchronous resets
# In scan_mode every reset pin follows its reset port through the bypass. The port is asynchronous,
# so its paths are bounded like a crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {trig_rst_n presetn}]
# A reset pin has no clock to hold against.
set_false_path -hold -from [get_ports {trig_rst_n presetn}]
