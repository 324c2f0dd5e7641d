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
# mean for the top's registers clocked after it
[[timing.port]]
name = "mrg_*"
input_ns = [-0.4, 8.0]
output_ns = [-0.1, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "tq_*"
input_ns = [-0.4, 8.0]
output_ns = [-0.1, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "ring_*"
input_ns = [-0.4, 8.0]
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
input_ns = [-0.4, 8.0]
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
input_ns = [-0.4, 20.0]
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
