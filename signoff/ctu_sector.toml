include = "signoff/ctu_sector.limits.toml"
design = "designs/ctu_sector.json"

# the kit's density rules, with the fill of the metal fill stage in the GDS
[decks]
density = true

[files]
synth = "build/ctu_sector/synth.v"
def = "build/ctu_sector/final/ctu_sector.def"
gds = "build/ctu_sector/final/ctu_sector.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctu_sector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctu_sector_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ctu_sector_capture.sdc"]

# capture runs the sector on scan_clk at the shift rate, with scan_en timed as an input
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# the sector's bench is the top's, which holds the SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Camera links: the top's 6.0 ns budget in func (10.0 ns in the test modes) plus
# 0.5 ns that the top keeps for its port buffer and 20 um of wire. The inputs
# get 0.4 ns more, and -0.1 ns at the minimum, for the H-tree's OCV and the top's
# reference register arriving after a sector's mean at ss and before it at ff.
[[timing.port]]
name = "trg_*"
modes = ["shift", "capture"]
input_ns = [-0.1, 10.9]
output_ns = [0.0, 10.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "trg_*"
input_ns = [-0.1, 6.9]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "tag_*"
modes = ["shift", "capture"]
input_ns = [-0.1, 10.9]
output_ns = [0.0, 10.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "tag_*"
input_ns = [-0.1, 6.9]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

# Links to the spine, ring, scan and reset: registered at both ends, 8.0 ns
# outside for inputs and 9.0 ns for outputs, and 0.4 ns of hold delay on the
# sector's own inputs for tap difference and OCV; outputs hold 0.1 ns past the
# mean for the top's registers clocked after it. The top's long nets to
# mrg_ready, ring_in and rst_n arrive 0.2 ns or more after the mean at ff, so
# these carry no hold allowance, and mrg_ready arrives within 1.9 ns at ss.
# The tag queue inputs arrive 0.08 ns or more after the mean at ff, and carry
# 0.1 ns
[[timing.port]]
name = "mrg_*"
input_ns = [0.0, 4.0]
output_ns = [-0.1, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "tq_*"
input_ns = [-0.1, 8.0]
output_ns = [-0.1, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 8.0]
output_ns = [-0.1, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

# sector 0's scan inputs come from the top's ports, 10.0 ns outside in the test modes
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [-0.4, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
against = "mean"

[[timing.port]]
name = "scan_in*"
input_ns = [-0.4, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
against = "mean"

[[timing.port]]
name = "scan_out*"
output_ns = [-0.1, 9.0]
load_ff = 15
against = "mean"

[[timing.port]]
name = "rst_n"
input_ns = [0.4, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
against = "mean"

# scan_en is held by case analysis in func and shift and timed in capture; scan_mode reaches no register here
[[timing.port]]
name = "scan_mode"
input_ns = [-0.4, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
against = "mean"

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.2, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
against = "mean"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

# clock from the H-tree tap
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

# the reset bypass that scan_mode selects sits in the top, so the sector only passes the port on
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is a port of every sector for a uniform interface; the reset bypass it controls is in the top"

# The top's met5 straps reach the sector's met4 straps by via4 stacks, which are its feed points. Their
# rows differ by instance, since the sectors sit at different heights and two of them are rotated. Each
# instance is fed only by its own set, so the union would be too kind. u_sector0 has the fewest on VDD
# (528, as u_sector3), and its set is judged. The sets of u_sector1 and u_sector3 gave the same drop within
# 0.0002%. The list is written from the routed DEFs of both levels by scripts/supply_feeds.py (make
# supply-feeds), and make signoff checks it against them.
[power]
# begin feed points
# via4 of the top's met5 straps over u_sector0, in the sector's coordinates
sources.VDD = [
    ["met4", 32.200, 27.200],
    ["met4", 32.200, 54.400],
    ["met4", 32.200, 81.600],
    ["met4", 32.200, 108.800],
    ["met4", 32.200, 136.000],
    ["met4", 32.200, 163.200],
    ["met4", 32.200, 190.400],
    ["met4", 32.200, 217.600],
    ["met4", 32.200, 244.800],
    ["met4", 32.200, 272.000],
    ["met4", 32.200, 299.200],
    ["met4", 32.200, 326.400],
    ["met4", 32.200, 353.600],
    ["met4", 32.200, 380.800],
    ["met4", 32.200, 408.000],
    ["met4", 32.200, 435.200],
    ["met4", 32.200, 462.400],
    ["met4", 32.200, 489.600],
    ["met4", 32.200, 516.800],
    ["met4", 32.200, 544.000],
    ["met4", 32.200, 571.200],
    ["met4", 32.200, 598.400],
    ["met4", 32.200, 625.600],
    ["met4", 32.200, 652.800],
    ["met4", 32.200, 680.000],
    ["met4", 32.200, 707.200],
    ["met4", 32.200, 734.400],
    ["met4", 32.200, 761.600],
    ["met4", 32.200, 788.800],
    ["met4", 32.200, 816.000],
    ["met4", 32.200, 843.200],
    ["met4", 32.200, 870.400],
    ["met4", 32.200, 897.600],
    ["met4", 59.800, 27.200],
    ["met4", 59.800, 54.400],
    ["met4", 59.800, 81.600],
    ["met4", 59.800, 108.800],
    ["met4", 59.800, 136.000],
    ["met4", 59.800, 163.200],
    ["met4", 59.800, 190.400],
    ["met4", 59.800, 217.600],
    ["met4", 59.800, 244.800],
    ["met4", 59.800, 272.000],
    ["met4", 59.800, 299.200],
    ["met4", 59.800, 326.400],
    ["met4", 59.800, 353.600],
    ["met4", 59.800, 380.800],
    ["met4", 59.800, 408.000],
    ["met4", 59.800, 435.200],
    ["met4", 59.800, 462.400],
    ["met4", 59.800, 489.600],
    ["met4", 59.800, 516.800],
    ["met4", 59.800, 544.000],
    ["met4", 59.800, 571.200],
    ["met4", 59.800, 598.400],
    ["met4", 59.800, 625.600],
    ["met4", 59.800, 652.800],
    ["met4", 59.800, 680.000],
    ["met4", 59.800, 707.200],
    ["met4", 59.800, 734.400],
    ["met4", 59.800, 761.600],
    ["met4", 59.800, 788.800],
    ["met4", 59.800, 816.000],
    ["met4", 59.800, 843.200],
    ["met4", 59.800, 870.400],
    ["met4", 59.800, 897.600],
    ["met4", 87.400, 27.200],
    ["met4", 87.400, 54.400],
    ["met4", 87.400, 81.600],
    ["met4", 87.400, 108.800],
    ["met4", 87.400, 136.000],
    ["met4", 87.400, 163.200],
    ["met4", 87.400, 190.400],
    ["met4", 87.400, 217.600],
    ["met4", 87.400, 244.800],
    ["met4", 87.400, 272.000],
    ["met4", 87.400, 299.200],
    ["met4", 87.400, 326.400],
    ["met4", 87.400, 353.600],
    ["met4", 87.400, 380.800],
    ["met4", 87.400, 408.000],
    ["met4", 87.400, 435.200],
    ["met4", 87.400, 462.400],
    ["met4", 87.400, 489.600],
    ["met4", 87.400, 516.800],
    ["met4", 87.400, 544.000],
    ["met4", 87.400, 571.200],
    ["met4", 87.400, 598.400],
    ["met4", 87.400, 625.600],
    ["met4", 87.400, 652.800],
    ["met4", 87.400, 680.000],
    ["met4", 87.400, 707.200],
    ["met4", 87.400, 734.400],
    ["met4", 87.400, 761.600],
    ["met4", 87.400, 788.800],
    ["met4", 87.400, 816.000],
    ["met4", 87.400, 843.200],
    ["met4", 87.400, 870.400],
    ["met4", 87.400, 897.600],
    ["met4", 115.000, 27.200],
    ["met4", 115.000, 54.400],
    ["met4", 115.000, 81.600],
    ["met4", 115.000, 108.800],
    ["met4", 115.000, 136.000],
    ["met4", 115.000, 163.200],
    ["met4", 115.000, 190.400],
    ["met4", 115.000, 217.600],
    ["met4", 115.000, 244.800],
    ["met4", 115.000, 272.000],
    ["met4", 115.000, 299.200],
    ["met4", 115.000, 326.400],
    ["met4", 115.000, 353.600],
    ["met4", 115.000, 380.800],
    ["met4", 115.000, 408.000],
    ["met4", 115.000, 435.200],
    ["met4", 115.000, 462.400],
    ["met4", 115.000, 489.600],
    ["met4", 115.000, 516.800],
    ["met4", 115.000, 544.000],
    ["met4", 115.000, 571.200],
    ["met4", 115.000, 598.400],
    ["met4", 115.000, 625.600],
    ["met4", 115.000, 652.800],
    ["met4", 115.000, 680.000],
    ["met4", 115.000, 707.200],
    ["met4", 115.000, 734.400],
    ["met4", 115.000, 761.600],
    ["met4", 115.000, 788.800],
    ["met4", 115.000, 816.000],
    ["met4", 115.000, 843.200],
    ["met4", 115.000, 870.400],
    ["met4", 115.000, 897.600],
    ["met4", 142.600, 27.200],
    ["met4", 142.600, 54.400],
    ["met4", 142.600, 81.600],
    ["met4", 142.600, 108.800],
    ["met4", 142.600, 136.000],
    ["met4", 142.600, 163.200],
    ["met4", 142.600, 190.400],
    ["met4", 142.600, 217.600],
    ["met4", 142.600, 244.800],
    ["met4", 142.600, 272.000],
    ["met4", 142.600, 299.200],
    ["met4", 142.600, 326.400],
    ["met4", 142.600, 353.600],
    ["met4", 142.600, 380.800],
    ["met4", 142.600, 408.000],
    ["met4", 142.600, 435.200],
    ["met4", 142.600, 462.400],
    ["met4", 142.600, 489.600],
    ["met4", 142.600, 516.800],
    ["met4", 142.600, 544.000],
    ["met4", 142.600, 571.200],
    ["met4", 142.600, 598.400],
    ["met4", 142.600, 625.600],
    ["met4", 142.600, 652.800],
    ["met4", 142.600, 680.000],
    ["met4", 142.600, 707.200],
    ["met4", 142.600, 734.400],
    ["met4", 142.600, 761.600],
    ["met4", 142.600, 788.800],
    ["met4", 142.600, 816.000],
    ["met4", 142.600, 843.200],
    ["met4", 142.600, 870.400],
    ["met4", 142.600, 897.600],
    ["met4", 170.200, 27.200],
    ["met4", 170.200, 54.400],
    ["met4", 170.200, 81.600],
    ["met4", 170.200, 108.800],
    ["met4", 170.200, 136.000],
    ["met4", 170.200, 163.200],
    ["met4", 170.200, 190.400],
    ["met4", 170.200, 217.600],
    ["met4", 170.200, 244.800],
    ["met4", 170.200, 272.000],
    ["met4", 170.200, 299.200],
    ["met4", 170.200, 326.400],
    ["met4", 170.200, 353.600],
    ["met4", 170.200, 380.800],
    ["met4", 170.200, 408.000],
    ["met4", 170.200, 435.200],
    ["met4", 170.200, 462.400],
    ["met4", 170.200, 489.600],
    ["met4", 170.200, 516.800],
    ["met4", 170.200, 544.000],
    ["met4", 170.200, 571.200],
    ["met4", 170.200, 598.400],
    ["met4", 170.200, 625.600],
    ["met4", 170.200, 652.800],
    ["met4", 170.200, 680.000],
    ["met4", 170.200, 707.200],
    ["met4", 170.200, 734.400],
    ["met4", 170.200, 761.600],
    ["met4", 170.200, 788.800],
    ["met4", 170.200, 816.000],
    ["met4", 170.200, 843.200],
    ["met4", 170.200, 870.400],
    ["met4", 170.200, 897.600],
    ["met4", 197.800, 27.200],
    ["met4", 197.800, 54.400],
    ["met4", 197.800, 81.600],
    ["met4", 197.800, 108.800],
    ["met4", 197.800, 136.000],
    ["met4", 197.800, 163.200],
    ["met4", 197.800, 190.400],
    ["met4", 197.800, 217.600],
    ["met4", 197.800, 244.800],
    ["met4", 197.800, 272.000],
    ["met4", 197.800, 299.200],
    ["met4", 197.800, 326.400],
    ["met4", 197.800, 353.600],
    ["met4", 197.800, 380.800],
    ["met4", 197.800, 408.000],
    ["met4", 197.800, 435.200],
    ["met4", 197.800, 462.400],
    ["met4", 197.800, 489.600],
    ["met4", 197.800, 516.800],
    ["met4", 197.800, 544.000],
    ["met4", 197.800, 571.200],
    ["met4", 197.800, 598.400],
    ["met4", 197.800, 625.600],
    ["met4", 197.800, 652.800],
    ["met4", 197.800, 680.000],
    ["met4", 197.800, 707.200],
    ["met4", 197.800, 734.400],
    ["met4", 197.800, 761.600],
    ["met4", 197.800, 788.800],
    ["met4", 197.800, 816.000],
    ["met4", 197.800, 843.200],
    ["met4", 197.800, 870.400],
    ["met4", 197.800, 897.600],
    ["met4", 225.400, 27.200],
    ["met4", 225.400, 54.400],
    ["met4", 225.400, 81.600],
    ["met4", 225.400, 108.800],
    ["met4", 225.400, 136.000],
    ["met4", 225.400, 163.200],
    ["met4", 225.400, 190.400],
    ["met4", 225.400, 217.600],
    ["met4", 225.400, 244.800],
    ["met4", 225.400, 272.000],
    ["met4", 225.400, 299.200],
    ["met4", 225.400, 326.400],
    ["met4", 225.400, 353.600],
    ["met4", 225.400, 380.800],
    ["met4", 225.400, 408.000],
    ["met4", 225.400, 435.200],
    ["met4", 225.400, 462.400],
    ["met4", 225.400, 489.600],
    ["met4", 225.400, 516.800],
    ["met4", 225.400, 544.000],
    ["met4", 225.400, 571.200],
    ["met4", 225.400, 598.400],
    ["met4", 225.400, 625.600],
    ["met4", 225.400, 652.800],
    ["met4", 225.400, 680.000],
    ["met4", 225.400, 707.200],
    ["met4", 225.400, 734.400],
    ["met4", 225.400, 761.600],
    ["met4", 225.400, 788.800],
    ["met4", 225.400, 816.000],
    ["met4", 225.400, 843.200],
    ["met4", 225.400, 870.400],
    ["met4", 225.400, 897.600],
    ["met4", 253.000, 27.200],
    ["met4", 253.000, 54.400],
    ["met4", 253.000, 81.600],
    ["met4", 253.000, 108.800],
    ["met4", 253.000, 136.000],
    ["met4", 253.000, 163.200],
    ["met4", 253.000, 190.400],
    ["met4", 253.000, 217.600],
    ["met4", 253.000, 244.800],
    ["met4", 253.000, 272.000],
    ["met4", 253.000, 299.200],
    ["met4", 253.000, 326.400],
    ["met4", 253.000, 353.600],
    ["met4", 253.000, 380.800],
    ["met4", 253.000, 408.000],
    ["met4", 253.000, 435.200],
    ["met4", 253.000, 462.400],
    ["met4", 253.000, 489.600],
    ["met4", 253.000, 516.800],
    ["met4", 253.000, 544.000],
    ["met4", 253.000, 571.200],
    ["met4", 253.000, 598.400],
    ["met4", 253.000, 625.600],
    ["met4", 253.000, 652.800],
    ["met4", 253.000, 680.000],
    ["met4", 253.000, 707.200],
    ["met4", 253.000, 734.400],
    ["met4", 253.000, 761.600],
    ["met4", 253.000, 788.800],
    ["met4", 253.000, 816.000],
    ["met4", 253.000, 843.200],
    ["met4", 253.000, 870.400],
    ["met4", 253.000, 897.600],
    ["met4", 280.600, 27.200],
    ["met4", 280.600, 54.400],
    ["met4", 280.600, 81.600],
    ["met4", 280.600, 108.800],
    ["met4", 280.600, 136.000],
    ["met4", 280.600, 163.200],
    ["met4", 280.600, 190.400],
    ["met4", 280.600, 217.600],
    ["met4", 280.600, 244.800],
    ["met4", 280.600, 272.000],
    ["met4", 280.600, 299.200],
    ["met4", 280.600, 326.400],
    ["met4", 280.600, 353.600],
    ["met4", 280.600, 380.800],
    ["met4", 280.600, 408.000],
    ["met4", 280.600, 435.200],
    ["met4", 280.600, 462.400],
    ["met4", 280.600, 489.600],
    ["met4", 280.600, 516.800],
    ["met4", 280.600, 544.000],
    ["met4", 280.600, 571.200],
    ["met4", 280.600, 598.400],
    ["met4", 280.600, 625.600],
    ["met4", 280.600, 652.800],
    ["met4", 280.600, 680.000],
    ["met4", 280.600, 707.200],
    ["met4", 280.600, 734.400],
    ["met4", 280.600, 761.600],
    ["met4", 280.600, 788.800],
    ["met4", 280.600, 816.000],
    ["met4", 280.600, 843.200],
    ["met4", 280.600, 870.400],
    ["met4", 280.600, 897.600],
    ["met4", 308.200, 27.200],
    ["met4", 308.200, 54.400],
    ["met4", 308.200, 81.600],
    ["met4", 308.200, 108.800],
    ["met4", 308.200, 136.000],
    ["met4", 308.200, 163.200],
    ["met4", 308.200, 190.400],
    ["met4", 308.200, 217.600],
    ["met4", 308.200, 244.800],
    ["met4", 308.200, 272.000],
    ["met4", 308.200, 299.200],
    ["met4", 308.200, 326.400],
    ["met4", 308.200, 353.600],
    ["met4", 308.200, 380.800],
    ["met4", 308.200, 408.000],
    ["met4", 308.200, 435.200],
    ["met4", 308.200, 462.400],
    ["met4", 308.200, 489.600],
    ["met4", 308.200, 516.800],
    ["met4", 308.200, 544.000],
    ["met4", 308.200, 571.200],
    ["met4", 308.200, 598.400],
    ["met4", 308.200, 625.600],
    ["met4", 308.200, 652.800],
    ["met4", 308.200, 680.000],
    ["met4", 308.200, 707.200],
    ["met4", 308.200, 734.400],
    ["met4", 308.200, 761.600],
    ["met4", 308.200, 788.800],
    ["met4", 308.200, 816.000],
    ["met4", 308.200, 843.200],
    ["met4", 308.200, 870.400],
    ["met4", 308.200, 897.600],
    ["met4", 335.800, 27.200],
    ["met4", 335.800, 54.400],
    ["met4", 335.800, 81.600],
    ["met4", 335.800, 108.800],
    ["met4", 335.800, 136.000],
    ["met4", 335.800, 163.200],
    ["met4", 335.800, 190.400],
    ["met4", 335.800, 217.600],
    ["met4", 335.800, 244.800],
    ["met4", 335.800, 272.000],
    ["met4", 335.800, 299.200],
    ["met4", 335.800, 326.400],
    ["met4", 335.800, 353.600],
    ["met4", 335.800, 380.800],
    ["met4", 335.800, 408.000],
    ["met4", 335.800, 435.200],
    ["met4", 335.800, 462.400],
    ["met4", 335.800, 489.600],
    ["met4", 335.800, 516.800],
    ["met4", 335.800, 544.000],
    ["met4", 335.800, 571.200],
    ["met4", 335.800, 598.400],
    ["met4", 335.800, 625.600],
    ["met4", 335.800, 652.800],
    ["met4", 335.800, 680.000],
    ["met4", 335.800, 707.200],
    ["met4", 335.800, 734.400],
    ["met4", 335.800, 761.600],
    ["met4", 335.800, 788.800],
    ["met4", 335.800, 816.000],
    ["met4", 335.800, 843.200],
    ["met4", 335.800, 870.400],
    ["met4", 335.800, 897.600],
    ["met4", 363.400, 27.200],
    ["met4", 363.400, 54.400],
    ["met4", 363.400, 81.600],
    ["met4", 363.400, 108.800],
    ["met4", 363.400, 136.000],
    ["met4", 363.400, 163.200],
    ["met4", 363.400, 190.400],
    ["met4", 363.400, 217.600],
    ["met4", 363.400, 244.800],
    ["met4", 363.400, 272.000],
    ["met4", 363.400, 299.200],
    ["met4", 363.400, 326.400],
    ["met4", 363.400, 353.600],
    ["met4", 363.400, 380.800],
    ["met4", 363.400, 408.000],
    ["met4", 363.400, 435.200],
    ["met4", 363.400, 462.400],
    ["met4", 363.400, 489.600],
    ["met4", 363.400, 516.800],
    ["met4", 363.400, 544.000],
    ["met4", 363.400, 571.200],
    ["met4", 363.400, 598.400],
    ["met4", 363.400, 625.600],
    ["met4", 363.400, 652.800],
    ["met4", 363.400, 680.000],
    ["met4", 363.400, 707.200],
    ["met4", 363.400, 734.400],
    ["met4", 363.400, 761.600],
    ["met4", 363.400, 788.800],
    ["met4", 363.400, 816.000],
    ["met4", 363.400, 843.200],
    ["met4", 363.400, 870.400],
    ["met4", 363.400, 897.600],
    ["met4", 391.000, 27.200],
    ["met4", 391.000, 54.400],
    ["met4", 391.000, 81.600],
    ["met4", 391.000, 108.800],
    ["met4", 391.000, 136.000],
    ["met4", 391.000, 163.200],
    ["met4", 391.000, 190.400],
    ["met4", 391.000, 217.600],
    ["met4", 391.000, 244.800],
    ["met4", 391.000, 272.000],
    ["met4", 391.000, 299.200],
    ["met4", 391.000, 326.400],
    ["met4", 391.000, 353.600],
    ["met4", 391.000, 380.800],
    ["met4", 391.000, 408.000],
    ["met4", 391.000, 435.200],
    ["met4", 391.000, 462.400],
    ["met4", 391.000, 489.600],
    ["met4", 391.000, 516.800],
    ["met4", 391.000, 544.000],
    ["met4", 391.000, 571.200],
    ["met4", 391.000, 598.400],
    ["met4", 391.000, 625.600],
    ["met4", 391.000, 652.800],
    ["met4", 391.000, 680.000],
    ["met4", 391.000, 707.200],
    ["met4", 391.000, 734.400],
    ["met4", 391.000, 761.600],
    ["met4", 391.000, 788.800],
    ["met4", 391.000, 816.000],
    ["met4", 391.000, 843.200],
    ["met4", 391.000, 870.400],
    ["met4", 391.000, 897.600],
    ["met4", 418.600, 27.200],
    ["met4", 418.600, 54.400],
    ["met4", 418.600, 81.600],
    ["met4", 418.600, 108.800],
    ["met4", 418.600, 136.000],
    ["met4", 418.600, 163.200],
    ["met4", 418.600, 190.400],
    ["met4", 418.600, 217.600],
    ["met4", 418.600, 244.800],
    ["met4", 418.600, 272.000],
    ["met4", 418.600, 299.200],
    ["met4", 418.600, 326.400],
    ["met4", 418.600, 353.600],
    ["met4", 418.600, 380.800],
    ["met4", 418.600, 408.000],
    ["met4", 418.600, 435.200],
    ["met4", 418.600, 462.400],
    ["met4", 418.600, 489.600],
    ["met4", 418.600, 516.800],
    ["met4", 418.600, 544.000],
    ["met4", 418.600, 571.200],
    ["met4", 418.600, 598.400],
    ["met4", 418.600, 625.600],
    ["met4", 418.600, 652.800],
    ["met4", 418.600, 680.000],
    ["met4", 418.600, 707.200],
    ["met4", 418.600, 734.400],
    ["met4", 418.600, 761.600],
    ["met4", 418.600, 788.800],
    ["met4", 418.600, 816.000],
    ["met4", 418.600, 843.200],
    ["met4", 418.600, 870.400],
    ["met4", 418.600, 897.600],
    ["met4", 446.200, 27.200],
    ["met4", 446.200, 54.400],
    ["met4", 446.200, 81.600],
    ["met4", 446.200, 108.800],
    ["met4", 446.200, 136.000],
    ["met4", 446.200, 163.200],
    ["met4", 446.200, 190.400],
    ["met4", 446.200, 217.600],
    ["met4", 446.200, 244.800],
    ["met4", 446.200, 272.000],
    ["met4", 446.200, 299.200],
    ["met4", 446.200, 326.400],
    ["met4", 446.200, 353.600],
    ["met4", 446.200, 380.800],
    ["met4", 446.200, 408.000],
    ["met4", 446.200, 435.200],
    ["met4", 446.200, 462.400],
    ["met4", 446.200, 489.600],
    ["met4", 446.200, 516.800],
    ["met4", 446.200, 544.000],
    ["met4", 446.200, 571.200],
    ["met4", 446.200, 598.400],
    ["met4", 446.200, 625.600],
    ["met4", 446.200, 652.800],
    ["met4", 446.200, 680.000],
    ["met4", 446.200, 707.200],
    ["met4", 446.200, 734.400],
    ["met4", 446.200, 761.600],
    ["met4", 446.200, 788.800],
    ["met4", 446.200, 816.000],
    ["met4", 446.200, 843.200],
    ["met4", 446.200, 870.400],
    ["met4", 446.200, 897.600],
]
sources.VSS = [
    ["met4", 18.400, 13.600],
    ["met4", 18.400, 40.800],
    ["met4", 18.400, 68.000],
    ["met4", 18.400, 95.200],
    ["met4", 18.400, 122.400],
    ["met4", 18.400, 149.600],
    ["met4", 18.400, 176.800],
    ["met4", 18.400, 204.000],
    ["met4", 18.400, 231.200],
    ["met4", 18.400, 258.400],
    ["met4", 18.400, 285.600],
    ["met4", 18.400, 312.800],
    ["met4", 18.400, 340.000],
    ["met4", 18.400, 367.200],
    ["met4", 18.400, 394.400],
    ["met4", 18.400, 421.600],
    ["met4", 18.400, 448.800],
    ["met4", 18.400, 476.000],
    ["met4", 18.400, 503.200],
    ["met4", 18.400, 530.400],
    ["met4", 18.400, 557.600],
    ["met4", 18.400, 584.800],
    ["met4", 18.400, 612.000],
    ["met4", 18.400, 639.200],
    ["met4", 18.400, 666.400],
    ["met4", 18.400, 693.600],
    ["met4", 18.400, 720.800],
    ["met4", 18.400, 748.000],
    ["met4", 18.400, 775.200],
    ["met4", 18.400, 802.400],
    ["met4", 18.400, 829.600],
    ["met4", 18.400, 856.800],
    ["met4", 18.400, 884.000],
    ["met4", 18.400, 911.200],
    ["met4", 46.000, 13.600],
    ["met4", 46.000, 40.800],
    ["met4", 46.000, 68.000],
    ["met4", 46.000, 95.200],
    ["met4", 46.000, 122.400],
    ["met4", 46.000, 149.600],
    ["met4", 46.000, 176.800],
    ["met4", 46.000, 204.000],
    ["met4", 46.000, 231.200],
    ["met4", 46.000, 258.400],
    ["met4", 46.000, 285.600],
    ["met4", 46.000, 312.800],
    ["met4", 46.000, 340.000],
    ["met4", 46.000, 367.200],
    ["met4", 46.000, 394.400],
    ["met4", 46.000, 421.600],
    ["met4", 46.000, 448.800],
    ["met4", 46.000, 476.000],
    ["met4", 46.000, 503.200],
    ["met4", 46.000, 530.400],
    ["met4", 46.000, 557.600],
    ["met4", 46.000, 584.800],
    ["met4", 46.000, 612.000],
    ["met4", 46.000, 639.200],
    ["met4", 46.000, 666.400],
    ["met4", 46.000, 693.600],
    ["met4", 46.000, 720.800],
    ["met4", 46.000, 748.000],
    ["met4", 46.000, 775.200],
    ["met4", 46.000, 802.400],
    ["met4", 46.000, 829.600],
    ["met4", 46.000, 856.800],
    ["met4", 46.000, 884.000],
    ["met4", 46.000, 911.200],
    ["met4", 73.600, 13.600],
    ["met4", 73.600, 40.800],
    ["met4", 73.600, 68.000],
    ["met4", 73.600, 95.200],
    ["met4", 73.600, 122.400],
    ["met4", 73.600, 149.600],
    ["met4", 73.600, 176.800],
    ["met4", 73.600, 204.000],
    ["met4", 73.600, 231.200],
    ["met4", 73.600, 258.400],
    ["met4", 73.600, 285.600],
    ["met4", 73.600, 312.800],
    ["met4", 73.600, 340.000],
    ["met4", 73.600, 367.200],
    ["met4", 73.600, 394.400],
    ["met4", 73.600, 421.600],
    ["met4", 73.600, 448.800],
    ["met4", 73.600, 476.000],
    ["met4", 73.600, 503.200],
    ["met4", 73.600, 530.400],
    ["met4", 73.600, 557.600],
    ["met4", 73.600, 584.800],
    ["met4", 73.600, 612.000],
    ["met4", 73.600, 639.200],
    ["met4", 73.600, 666.400],
    ["met4", 73.600, 693.600],
    ["met4", 73.600, 720.800],
    ["met4", 73.600, 748.000],
    ["met4", 73.600, 775.200],
    ["met4", 73.600, 802.400],
    ["met4", 73.600, 829.600],
    ["met4", 73.600, 856.800],
    ["met4", 73.600, 884.000],
    ["met4", 73.600, 911.200],
    ["met4", 101.200, 13.600],
    ["met4", 101.200, 40.800],
    ["met4", 101.200, 68.000],
    ["met4", 101.200, 95.200],
    ["met4", 101.200, 122.400],
    ["met4", 101.200, 149.600],
    ["met4", 101.200, 176.800],
    ["met4", 101.200, 204.000],
    ["met4", 101.200, 231.200],
    ["met4", 101.200, 258.400],
    ["met4", 101.200, 285.600],
    ["met4", 101.200, 312.800],
    ["met4", 101.200, 340.000],
    ["met4", 101.200, 367.200],
    ["met4", 101.200, 394.400],
    ["met4", 101.200, 421.600],
    ["met4", 101.200, 448.800],
    ["met4", 101.200, 476.000],
    ["met4", 101.200, 503.200],
    ["met4", 101.200, 530.400],
    ["met4", 101.200, 557.600],
    ["met4", 101.200, 584.800],
    ["met4", 101.200, 612.000],
    ["met4", 101.200, 639.200],
    ["met4", 101.200, 666.400],
    ["met4", 101.200, 693.600],
    ["met4", 101.200, 720.800],
    ["met4", 101.200, 748.000],
    ["met4", 101.200, 775.200],
    ["met4", 101.200, 802.400],
    ["met4", 101.200, 829.600],
    ["met4", 101.200, 856.800],
    ["met4", 101.200, 884.000],
    ["met4", 101.200, 911.200],
    ["met4", 128.800, 13.600],
    ["met4", 128.800, 40.800],
    ["met4", 128.800, 68.000],
    ["met4", 128.800, 95.200],
    ["met4", 128.800, 122.400],
    ["met4", 128.800, 149.600],
    ["met4", 128.800, 176.800],
    ["met4", 128.800, 204.000],
    ["met4", 128.800, 231.200],
    ["met4", 128.800, 258.400],
    ["met4", 128.800, 285.600],
    ["met4", 128.800, 312.800],
    ["met4", 128.800, 340.000],
    ["met4", 128.800, 367.200],
    ["met4", 128.800, 394.400],
    ["met4", 128.800, 421.600],
    ["met4", 128.800, 448.800],
    ["met4", 128.800, 476.000],
    ["met4", 128.800, 503.200],
    ["met4", 128.800, 530.400],
    ["met4", 128.800, 557.600],
    ["met4", 128.800, 584.800],
    ["met4", 128.800, 612.000],
    ["met4", 128.800, 639.200],
    ["met4", 128.800, 666.400],
    ["met4", 128.800, 693.600],
    ["met4", 128.800, 720.800],
    ["met4", 128.800, 748.000],
    ["met4", 128.800, 775.200],
    ["met4", 128.800, 802.400],
    ["met4", 128.800, 829.600],
    ["met4", 128.800, 856.800],
    ["met4", 128.800, 884.000],
    ["met4", 128.800, 911.200],
    ["met4", 156.400, 13.600],
    ["met4", 156.400, 40.800],
    ["met4", 156.400, 68.000],
    ["met4", 156.400, 95.200],
    ["met4", 156.400, 122.400],
    ["met4", 156.400, 149.600],
    ["met4", 156.400, 176.800],
    ["met4", 156.400, 204.000],
    ["met4", 156.400, 231.200],
    ["met4", 156.400, 258.400],
    ["met4", 156.400, 285.600],
    ["met4", 156.400, 312.800],
    ["met4", 156.400, 340.000],
    ["met4", 156.400, 367.200],
    ["met4", 156.400, 394.400],
    ["met4", 156.400, 421.600],
    ["met4", 156.400, 448.800],
    ["met4", 156.400, 476.000],
    ["met4", 156.400, 503.200],
    ["met4", 156.400, 530.400],
    ["met4", 156.400, 557.600],
    ["met4", 156.400, 584.800],
    ["met4", 156.400, 612.000],
    ["met4", 156.400, 639.200],
    ["met4", 156.400, 666.400],
    ["met4", 156.400, 693.600],
    ["met4", 156.400, 720.800],
    ["met4", 156.400, 748.000],
    ["met4", 156.400, 775.200],
    ["met4", 156.400, 802.400],
    ["met4", 156.400, 829.600],
    ["met4", 156.400, 856.800],
    ["met4", 156.400, 884.000],
    ["met4", 156.400, 911.200],
    ["met4", 184.000, 13.600],
    ["met4", 184.000, 40.800],
    ["met4", 184.000, 68.000],
    ["met4", 184.000, 95.200],
    ["met4", 184.000, 122.400],
    ["met4", 184.000, 149.600],
    ["met4", 184.000, 176.800],
    ["met4", 184.000, 204.000],
    ["met4", 184.000, 231.200],
    ["met4", 184.000, 258.400],
    ["met4", 184.000, 285.600],
    ["met4", 184.000, 312.800],
    ["met4", 184.000, 340.000],
    ["met4", 184.000, 367.200],
    ["met4", 184.000, 394.400],
    ["met4", 184.000, 421.600],
    ["met4", 184.000, 448.800],
    ["met4", 184.000, 476.000],
    ["met4", 184.000, 503.200],
    ["met4", 184.000, 530.400],
    ["met4", 184.000, 557.600],
    ["met4", 184.000, 584.800],
    ["met4", 184.000, 612.000],
    ["met4", 184.000, 639.200],
    ["met4", 184.000, 666.400],
    ["met4", 184.000, 693.600],
    ["met4", 184.000, 720.800],
    ["met4", 184.000, 748.000],
    ["met4", 184.000, 775.200],
    ["met4", 184.000, 802.400],
    ["met4", 184.000, 829.600],
    ["met4", 184.000, 856.800],
    ["met4", 184.000, 884.000],
    ["met4", 184.000, 911.200],
    ["met4", 211.600, 13.600],
    ["met4", 211.600, 40.800],
    ["met4", 211.600, 68.000],
    ["met4", 211.600, 95.200],
    ["met4", 211.600, 122.400],
    ["met4", 211.600, 149.600],
    ["met4", 211.600, 176.800],
    ["met4", 211.600, 204.000],
    ["met4", 211.600, 231.200],
    ["met4", 211.600, 258.400],
    ["met4", 211.600, 285.600],
    ["met4", 211.600, 312.800],
    ["met4", 211.600, 340.000],
    ["met4", 211.600, 367.200],
    ["met4", 211.600, 394.400],
    ["met4", 211.600, 421.600],
    ["met4", 211.600, 448.800],
    ["met4", 211.600, 476.000],
    ["met4", 211.600, 503.200],
    ["met4", 211.600, 530.400],
    ["met4", 211.600, 557.600],
    ["met4", 211.600, 584.800],
    ["met4", 211.600, 612.000],
    ["met4", 211.600, 639.200],
    ["met4", 211.600, 666.400],
    ["met4", 211.600, 693.600],
    ["met4", 211.600, 720.800],
    ["met4", 211.600, 748.000],
    ["met4", 211.600, 775.200],
    ["met4", 211.600, 802.400],
    ["met4", 211.600, 829.600],
    ["met4", 211.600, 856.800],
    ["met4", 211.600, 884.000],
    ["met4", 211.600, 911.200],
    ["met4", 239.200, 13.600],
    ["met4", 239.200, 40.800],
    ["met4", 239.200, 68.000],
    ["met4", 239.200, 95.200],
    ["met4", 239.200, 122.400],
    ["met4", 239.200, 149.600],
    ["met4", 239.200, 176.800],
    ["met4", 239.200, 204.000],
    ["met4", 239.200, 231.200],
    ["met4", 239.200, 258.400],
    ["met4", 239.200, 285.600],
    ["met4", 239.200, 312.800],
    ["met4", 239.200, 340.000],
    ["met4", 239.200, 367.200],
    ["met4", 239.200, 394.400],
    ["met4", 239.200, 421.600],
    ["met4", 239.200, 448.800],
    ["met4", 239.200, 476.000],
    ["met4", 239.200, 503.200],
    ["met4", 239.200, 530.400],
    ["met4", 239.200, 557.600],
    ["met4", 239.200, 584.800],
    ["met4", 239.200, 612.000],
    ["met4", 239.200, 639.200],
    ["met4", 239.200, 666.400],
    ["met4", 239.200, 693.600],
    ["met4", 239.200, 720.800],
    ["met4", 239.200, 748.000],
    ["met4", 239.200, 775.200],
    ["met4", 239.200, 802.400],
    ["met4", 239.200, 829.600],
    ["met4", 239.200, 856.800],
    ["met4", 239.200, 884.000],
    ["met4", 239.200, 911.200],
    ["met4", 266.800, 13.600],
    ["met4", 266.800, 40.800],
    ["met4", 266.800, 68.000],
    ["met4", 266.800, 95.200],
    ["met4", 266.800, 122.400],
    ["met4", 266.800, 149.600],
    ["met4", 266.800, 176.800],
    ["met4", 266.800, 204.000],
    ["met4", 266.800, 231.200],
    ["met4", 266.800, 258.400],
    ["met4", 266.800, 285.600],
    ["met4", 266.800, 312.800],
    ["met4", 266.800, 340.000],
    ["met4", 266.800, 367.200],
    ["met4", 266.800, 394.400],
    ["met4", 266.800, 421.600],
    ["met4", 266.800, 448.800],
    ["met4", 266.800, 476.000],
    ["met4", 266.800, 503.200],
    ["met4", 266.800, 530.400],
    ["met4", 266.800, 557.600],
    ["met4", 266.800, 584.800],
    ["met4", 266.800, 612.000],
    ["met4", 266.800, 639.200],
    ["met4", 266.800, 666.400],
    ["met4", 266.800, 693.600],
    ["met4", 266.800, 720.800],
    ["met4", 266.800, 748.000],
    ["met4", 266.800, 775.200],
    ["met4", 266.800, 802.400],
    ["met4", 266.800, 829.600],
    ["met4", 266.800, 856.800],
    ["met4", 266.800, 884.000],
    ["met4", 266.800, 911.200],
    ["met4", 294.400, 13.600],
    ["met4", 294.400, 40.800],
    ["met4", 294.400, 68.000],
    ["met4", 294.400, 95.200],
    ["met4", 294.400, 122.400],
    ["met4", 294.400, 149.600],
    ["met4", 294.400, 176.800],
    ["met4", 294.400, 204.000],
    ["met4", 294.400, 231.200],
    ["met4", 294.400, 258.400],
    ["met4", 294.400, 285.600],
    ["met4", 294.400, 312.800],
    ["met4", 294.400, 340.000],
    ["met4", 294.400, 367.200],
    ["met4", 294.400, 394.400],
    ["met4", 294.400, 421.600],
    ["met4", 294.400, 448.800],
    ["met4", 294.400, 476.000],
    ["met4", 294.400, 503.200],
    ["met4", 294.400, 530.400],
    ["met4", 294.400, 557.600],
    ["met4", 294.400, 584.800],
    ["met4", 294.400, 612.000],
    ["met4", 294.400, 639.200],
    ["met4", 294.400, 666.400],
    ["met4", 294.400, 693.600],
    ["met4", 294.400, 720.800],
    ["met4", 294.400, 748.000],
    ["met4", 294.400, 775.200],
    ["met4", 294.400, 802.400],
    ["met4", 294.400, 829.600],
    ["met4", 294.400, 856.800],
    ["met4", 294.400, 884.000],
    ["met4", 294.400, 911.200],
    ["met4", 322.000, 13.600],
    ["met4", 322.000, 40.800],
    ["met4", 322.000, 68.000],
    ["met4", 322.000, 95.200],
    ["met4", 322.000, 122.400],
    ["met4", 322.000, 149.600],
    ["met4", 322.000, 176.800],
    ["met4", 322.000, 204.000],
    ["met4", 322.000, 231.200],
    ["met4", 322.000, 258.400],
    ["met4", 322.000, 285.600],
    ["met4", 322.000, 312.800],
    ["met4", 322.000, 340.000],
    ["met4", 322.000, 367.200],
    ["met4", 322.000, 394.400],
    ["met4", 322.000, 421.600],
    ["met4", 322.000, 448.800],
    ["met4", 322.000, 476.000],
    ["met4", 322.000, 503.200],
    ["met4", 322.000, 530.400],
    ["met4", 322.000, 557.600],
    ["met4", 322.000, 584.800],
    ["met4", 322.000, 612.000],
    ["met4", 322.000, 639.200],
    ["met4", 322.000, 666.400],
    ["met4", 322.000, 693.600],
    ["met4", 322.000, 720.800],
    ["met4", 322.000, 748.000],
    ["met4", 322.000, 775.200],
    ["met4", 322.000, 802.400],
    ["met4", 322.000, 829.600],
    ["met4", 322.000, 856.800],
    ["met4", 322.000, 884.000],
    ["met4", 322.000, 911.200],
    ["met4", 349.600, 13.600],
    ["met4", 349.600, 40.800],
    ["met4", 349.600, 68.000],
    ["met4", 349.600, 95.200],
    ["met4", 349.600, 122.400],
    ["met4", 349.600, 149.600],
    ["met4", 349.600, 176.800],
    ["met4", 349.600, 204.000],
    ["met4", 349.600, 231.200],
    ["met4", 349.600, 258.400],
    ["met4", 349.600, 285.600],
    ["met4", 349.600, 312.800],
    ["met4", 349.600, 340.000],
    ["met4", 349.600, 367.200],
    ["met4", 349.600, 394.400],
    ["met4", 349.600, 421.600],
    ["met4", 349.600, 448.800],
    ["met4", 349.600, 476.000],
    ["met4", 349.600, 503.200],
    ["met4", 349.600, 530.400],
    ["met4", 349.600, 557.600],
    ["met4", 349.600, 584.800],
    ["met4", 349.600, 612.000],
    ["met4", 349.600, 639.200],
    ["met4", 349.600, 666.400],
    ["met4", 349.600, 693.600],
    ["met4", 349.600, 720.800],
    ["met4", 349.600, 748.000],
    ["met4", 349.600, 775.200],
    ["met4", 349.600, 802.400],
    ["met4", 349.600, 829.600],
    ["met4", 349.600, 856.800],
    ["met4", 349.600, 884.000],
    ["met4", 349.600, 911.200],
    ["met4", 377.200, 13.600],
    ["met4", 377.200, 40.800],
    ["met4", 377.200, 68.000],
    ["met4", 377.200, 95.200],
    ["met4", 377.200, 122.400],
    ["met4", 377.200, 149.600],
    ["met4", 377.200, 176.800],
    ["met4", 377.200, 204.000],
    ["met4", 377.200, 231.200],
    ["met4", 377.200, 258.400],
    ["met4", 377.200, 285.600],
    ["met4", 377.200, 312.800],
    ["met4", 377.200, 340.000],
    ["met4", 377.200, 367.200],
    ["met4", 377.200, 394.400],
    ["met4", 377.200, 421.600],
    ["met4", 377.200, 448.800],
    ["met4", 377.200, 476.000],
    ["met4", 377.200, 503.200],
    ["met4", 377.200, 530.400],
    ["met4", 377.200, 557.600],
    ["met4", 377.200, 584.800],
    ["met4", 377.200, 612.000],
    ["met4", 377.200, 639.200],
    ["met4", 377.200, 666.400],
    ["met4", 377.200, 693.600],
    ["met4", 377.200, 720.800],
    ["met4", 377.200, 748.000],
    ["met4", 377.200, 775.200],
    ["met4", 377.200, 802.400],
    ["met4", 377.200, 829.600],
    ["met4", 377.200, 856.800],
    ["met4", 377.200, 884.000],
    ["met4", 377.200, 911.200],
    ["met4", 404.800, 13.600],
    ["met4", 404.800, 40.800],
    ["met4", 404.800, 68.000],
    ["met4", 404.800, 95.200],
    ["met4", 404.800, 122.400],
    ["met4", 404.800, 149.600],
    ["met4", 404.800, 176.800],
    ["met4", 404.800, 204.000],
    ["met4", 404.800, 231.200],
    ["met4", 404.800, 258.400],
    ["met4", 404.800, 285.600],
    ["met4", 404.800, 312.800],
    ["met4", 404.800, 340.000],
    ["met4", 404.800, 367.200],
    ["met4", 404.800, 394.400],
    ["met4", 404.800, 421.600],
    ["met4", 404.800, 448.800],
    ["met4", 404.800, 476.000],
    ["met4", 404.800, 503.200],
    ["met4", 404.800, 530.400],
    ["met4", 404.800, 557.600],
    ["met4", 404.800, 584.800],
    ["met4", 404.800, 612.000],
    ["met4", 404.800, 639.200],
    ["met4", 404.800, 666.400],
    ["met4", 404.800, 693.600],
    ["met4", 404.800, 720.800],
    ["met4", 404.800, 748.000],
    ["met4", 404.800, 775.200],
    ["met4", 404.800, 802.400],
    ["met4", 404.800, 829.600],
    ["met4", 404.800, 856.800],
    ["met4", 404.800, 884.000],
    ["met4", 404.800, 911.200],
    ["met4", 432.400, 13.600],
    ["met4", 432.400, 40.800],
    ["met4", 432.400, 68.000],
    ["met4", 432.400, 95.200],
    ["met4", 432.400, 122.400],
    ["met4", 432.400, 149.600],
    ["met4", 432.400, 176.800],
    ["met4", 432.400, 204.000],
    ["met4", 432.400, 231.200],
    ["met4", 432.400, 258.400],
    ["met4", 432.400, 285.600],
    ["met4", 432.400, 312.800],
    ["met4", 432.400, 340.000],
    ["met4", 432.400, 367.200],
    ["met4", 432.400, 394.400],
    ["met4", 432.400, 421.600],
    ["met4", 432.400, 448.800],
    ["met4", 432.400, 476.000],
    ["met4", 432.400, 503.200],
    ["met4", 432.400, 530.400],
    ["met4", 432.400, 557.600],
    ["met4", 432.400, 584.800],
    ["met4", 432.400, 612.000],
    ["met4", 432.400, 639.200],
    ["met4", 432.400, 666.400],
    ["met4", 432.400, 693.600],
    ["met4", 432.400, 720.800],
    ["met4", 432.400, 748.000],
    ["met4", 432.400, 775.200],
    ["met4", 432.400, 802.400],
    ["met4", 432.400, 829.600],
    ["met4", 432.400, 856.800],
    ["met4", 432.400, 884.000],
    ["met4", 432.400, 911.200],
    ["met4", 460.000, 13.600],
    ["met4", 460.000, 40.800],
    ["met4", 460.000, 68.000],
    ["met4", 460.000, 95.200],
    ["met4", 460.000, 122.400],
    ["met4", 460.000, 149.600],
    ["met4", 460.000, 176.800],
    ["met4", 460.000, 204.000],
    ["met4", 460.000, 231.200],
    ["met4", 460.000, 258.400],
    ["met4", 460.000, 285.600],
    ["met4", 460.000, 312.800],
    ["met4", 460.000, 340.000],
    ["met4", 460.000, 367.200],
    ["met4", 460.000, 394.400],
    ["met4", 460.000, 421.600],
    ["met4", 460.000, 448.800],
    ["met4", 460.000, 476.000],
    ["met4", 460.000, 503.200],
    ["met4", 460.000, 530.400],
    ["met4", 460.000, 557.600],
    ["met4", 460.000, 584.800],
    ["met4", 460.000, 612.000],
    ["met4", 460.000, 639.200],
    ["met4", 460.000, 666.400],
    ["met4", 460.000, 693.600],
    ["met4", 460.000, 720.800],
    ["met4", 460.000, 748.000],
    ["met4", 460.000, 775.200],
    ["met4", 460.000, 802.400],
    ["met4", 460.000, 829.600],
    ["met4", 460.000, 856.800],
    ["met4", 460.000, 884.000],
    ["met4", 460.000, 911.200],
]
# end feed points

# Power target of release 1.5 (Plan, section Power): 10% below release 1.4
[[goal]]
figure = "power_mw"
max = 14.08
