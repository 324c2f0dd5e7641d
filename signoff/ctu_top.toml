include = "signoff/ctu_top.limits.toml"
design = "designs/ctu_top.json"

# a flat top of about 100,000 cells with six SRAMs needs longer tool time-outs
patience = 3

# the kit's density rules, with the fill of the metal fill stage in the GDS
[decks]
density = true

[files]
synth = "build/ctu_top/synth.v"
def = "build/ctu_top/final/ctu_top.def"
gds = "build/ctu_top/final/ctu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctu_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ctu_top_capture.sdc"]

# capture runs every register on scan_clk at the shift rate
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# run-time copies of the SRAM views, whose inputs state a gate area so that antennas are judged
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ctu_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/ctu_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "ctu_sector"
lef = "build/ctu_sector/abstract/ctu_sector.lef"
gds = "build/ctu_sector/final/ctu_sector.gds"
lib = { slow = "build/ctu_sector/abstract/ctu_sector_ss.lib", typical = "build/ctu_sector/abstract/ctu_sector_tt.lib", fast = "build/ctu_sector/abstract/ctu_sector_ff.lib" }

# scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# resets are asynchronous inputs
[[timing.port]]
name = "trig_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_4"

# scan ports outside shift: timed on scan_clk in capture, as in shift
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 10.0]
load_ff = 15

# scan_en is held in func and shift, and timed in capture for its switch between shift and capture
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"

# functional ports in the test modes, timed on scan_clk
[[timing.port]]
name = "trg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "tag_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "daq_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# The SRAMs' Liberty sets 0.04 ns on their address and mask pins, which no
# cell of the kit meets; these pins are held to the SDC's max transition.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on addr0, addr1 and wmask0 is below what any sky130hd driver gives; the SDC holds these pins to its own limit"

# word accesses only: the byte offset of the APB address is ignored
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register access is a full 32-bit word, so apb_paddr[1:0] is not decoded"

# APB bridge handshake: request and acknowledge levels, and the main side's status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.main_ack", "u_apb_bridge.main_busy", "u_apb_bridge.main_running"]
modes = ["func"]
reason = "four-phase request and acknowledge levels of the APB bridge and the main side's running and busy levels, each into a two-stage synchronizer"

# request fields, held on pclk while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_data"]
modes = ["func"]
reason = "held from before the request rises until the acknowledge is seen, and captured on trig_clk when the synchronized request is accepted"

# response fields, held on trig_clk while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_master.response_data", "u_ring_master.response_error"]
modes = ["func"]
reason = "held while the acknowledge is high, and captured on pclk when the synchronized acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["trig_rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage reset synchronizers; trig_rst_n also clears the pclk synchronizers of the main side's levels, and the register that carries the main reset to the sectors, which then releases one cycle after its synchronizer"

[[crossing]]
scheme = "other"
from = ["trig_rst_n", "presetn"]
modes = ["capture"]
reason = "in scan mode every reset pin follows its reset input through a bypass after the last register, so test patterns drive the resets directly"
