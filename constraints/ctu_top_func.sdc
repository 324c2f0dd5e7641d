# ctu_top, functional mode

# clocks
create_clock -name trig_clk -period 13.333 [get_ports trig_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the root muxes on trig_clk and pclk, and the scan flops and clock gates in their functional state.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The board holds the scan clock and the chain inputs low in functional operation.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# drivers and loads
set data_inputs [get_ports {trg_valid* trg_data* tag_ready* daq_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set data_outputs [get_ports {trg_ready* tag_valid* tag_data* daq_valid daq_data* apb_prdata* apb_pready apb_pslverr}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {trig_rst_n presetn}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {trig_clk pclk}]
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

# trigger links, tag links and DAQ port
set trig_clk_edge [at_mean_arrival trig_clk]
set_input_delay {*}$trig_clk_edge -max 6.0 [get_ports {trg_valid* trg_data* tag_ready*}]
set_input_delay {*}$trig_clk_edge -min 0.0 [get_ports {trg_valid* trg_data* tag_ready*}]
set_output_delay {*}$trig_clk_edge -max 6.0 [get_ports {trg_ready* tag_valid* tag_data*}]
set_output_delay {*}$trig_clk_edge -min 0.0 [get_ports {trg_ready* tag_valid* tag_data*}]
set_input_delay {*}$trig_clk_edge -max 7.3 [get_ports daq_ready]
set_input_delay {*}$trig_clk_edge -min 0.0 [get_ports daq_ready]
set_output_delay {*}$trig_clk_edge -max 7.3 [get_ports {daq_valid daq_data*}]
set_output_delay {*}$trig_clk_edge -min 0.0 [get_ports {daq_valid daq_data*}]

# APB
set pclk_edge [at_mean_arrival pclk]
set_input_delay {*}$pclk_edge -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$pclk_edge -max 8.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# crossings between trig_clk and pclk
# The request and acknowledge of the APB handshake, and the reset flag, pass through two-stage
# synchronizers, and the data beside them is held until the other side answers. Only the wire and
# cell delay of each crossing is bounded, to 10 ns, under one period of trig_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks trig_clk] -to [get_clocks pclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks trig_clk]
# The two clocks are asynchronous, so a hold check between them compares unrelated edges.
set_false_path -hold -from [get_clocks trig_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks trig_clk]

# asynchronous resets
# Both resets are asserted at any time and released through the two-stage synchronizers, so their
# pins are bounded like a crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {trig_rst_n presetn}]
# A reset pin has no clock to hold against.
set_false_path -hold -from [get_ports {trig_rst_n presetn}]

# chain outputs, which come from the pclk registers at the end of every chain
set_output_delay {*}$pclk_edge -max 10.0 [get_ports scan_out*]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports scan_out*]
