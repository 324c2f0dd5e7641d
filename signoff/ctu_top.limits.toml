# Top level: limits from the Ashikaga-CTU requirements, sections 2 to 8.
kind = "block"
kit = "sky130hd"

# planned size of the top's own logic 14,000 cells; the ceiling is twice that
cells = 28000

# longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 10.0

# functional clock, 75 MHz
[[timing.clock]]
name = "trig_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# APB clock, 50 MHz, asynchronous to trig_clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift, 20 MHz, asynchronous to both
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# trigger links from the cameras
[[timing.port]]
name = "trg_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

# tag links to the camera buffers
[[timing.port]]
name = "tag_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

# DAQ port
[[timing.port]]
name = "daq_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

# APB bus, timed on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

# scan data during shift, timed on scan_clk
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

# clock pins
[[timing.port]]
name = "trig_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "scan_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

# 3% per rail, shared out as 1.5% in the top and 1.5% in the sector
[limits]
ir_drop_pct = 1.5

# the top adds met5 for its straps and the clock H-tree
[routing]
top_layer = "met5"
top_supply_layer = "met5"

# each SRAM macro is taken at 6 mW for the drop analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# sustained rate: one merged trigger per cycle, printed by the workload run as FIGURE merge_rate_pct
[[goal]]
figure = "bench_merge_rate_pct"
min = 100

# sustained rate: one event per four cycles, printed by the workload run as FIGURE event_rate_pct
[[goal]]
figure = "bench_event_rate_pct"
min = 25

# coincidence to tag at the camera port without contention, printed by the latency run as FIGURE tag_latency_cycles
[[goal]]
figure = "bench_tag_latency_cycles"
max = 11

# outline at RTL freeze: 2,500.56 x 1,942.08 um around four 465.06 x 930.12 um sectors
[[goal]]
figure = "die_area_um2"
max = 4856300
