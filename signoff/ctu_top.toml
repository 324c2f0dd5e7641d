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

# response fields, kept on trig_clk from the acknowledge to the next access
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.kept_data", "u_apb_bridge.kept_error"]
modes = ["func"]
reason = "the main side's copy of the response, without reset, taken in the cycle that raises the acknowledge and held until the next access, and captured on pclk when the synchronized acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["trig_rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage reset synchronizers; trig_rst_n also clears the register that carries the main reset to the sectors, which then releases one cycle after its synchronizer; the pclk side sees a main reset only through the main side's levels and their two-stage synchronizers, which no reset clears"

[[crossing]]
scheme = "other"
from = ["trig_rst_n", "presetn"]
modes = ["capture"]
reason = "in scan mode every reset pin follows its reset input through a bypass after the last register, so test patterns drive the resets directly"

# The chip joins the met5 straps at their west and east ends, so the drop is judged with the feed there.
# The list is written from the routed DEF by scripts/supply_feeds.py (make supply-feeds), and make signoff
# checks it against the layout.
[power]
# begin feed points
# met5 strap ends of the top at its west and east edges (138 VDD, 140 VSS)
sources.VDD = [
    ["met5", 2.300, 1898.560],
    ["met5", 2498.260, 1898.560],
    ["met5", 2.300, 1871.360],
    ["met5", 2498.260, 1871.360],
    ["met5", 2.300, 1844.160],
    ["met5", 2498.260, 1844.160],
    ["met5", 2.300, 1816.960],
    ["met5", 2498.260, 1816.960],
    ["met5", 2.300, 1789.760],
    ["met5", 2498.260, 1789.760],
    ["met5", 2.300, 1762.560],
    ["met5", 2498.260, 1762.560],
    ["met5", 2.300, 1735.360],
    ["met5", 2498.260, 1735.360],
    ["met5", 2.300, 1708.160],
    ["met5", 2498.260, 1708.160],
    ["met5", 2.300, 1680.960],
    ["met5", 2498.260, 1680.960],
    ["met5", 2.300, 1653.760],
    ["met5", 2498.260, 1653.760],
    ["met5", 2.300, 1626.560],
    ["met5", 2498.260, 1626.560],
    ["met5", 2.300, 1599.360],
    ["met5", 2498.260, 1599.360],
    ["met5", 2.300, 1572.160],
    ["met5", 2498.260, 1572.160],
    ["met5", 2.300, 1544.960],
    ["met5", 2498.260, 1544.960],
    ["met5", 2.300, 1517.760],
    ["met5", 2498.260, 1517.760],
    ["met5", 2.300, 1490.560],
    ["met5", 2498.260, 1490.560],
    ["met5", 2.300, 1463.360],
    ["met5", 2498.260, 1463.360],
    ["met5", 2.300, 1436.160],
    ["met5", 2498.260, 1436.160],
    ["met5", 2.300, 1408.960],
    ["met5", 2498.260, 1408.960],
    ["met5", 2.300, 1381.760],
    ["met5", 2498.260, 1381.760],
    ["met5", 2.300, 1354.560],
    ["met5", 2498.260, 1354.560],
    ["met5", 2.300, 1327.360],
    ["met5", 2498.260, 1327.360],
    ["met5", 2.300, 1300.160],
    ["met5", 2498.260, 1300.160],
    ["met5", 2.300, 1272.960],
    ["met5", 2498.260, 1272.960],
    ["met5", 2.300, 1245.760],
    ["met5", 2498.260, 1245.760],
    ["met5", 2.300, 1218.560],
    ["met5", 2498.260, 1218.560],
    ["met5", 2.300, 1191.360],
    ["met5", 2498.260, 1191.360],
    ["met5", 2.300, 1164.160],
    ["met5", 2498.260, 1164.160],
    ["met5", 2.300, 1136.960],
    ["met5", 2498.260, 1136.960],
    ["met5", 2.300, 1109.760],
    ["met5", 2498.260, 1109.760],
    ["met5", 2.300, 1082.560],
    ["met5", 2498.260, 1082.560],
    ["met5", 2.300, 1055.360],
    ["met5", 2498.260, 1055.360],
    ["met5", 2.300, 1028.160],
    ["met5", 2498.260, 1028.160],
    ["met5", 2.300, 1000.960],
    ["met5", 2498.260, 1000.960],
    ["met5", 2.300, 973.760],
    ["met5", 2498.260, 973.760],
    ["met5", 2.300, 946.560],
    ["met5", 2498.260, 946.560],
    ["met5", 2.300, 919.360],
    ["met5", 2498.260, 919.360],
    ["met5", 2.300, 892.160],
    ["met5", 2498.260, 892.160],
    ["met5", 2.300, 864.960],
    ["met5", 2498.260, 864.960],
    ["met5", 2.300, 837.760],
    ["met5", 2498.260, 837.760],
    ["met5", 2.300, 810.560],
    ["met5", 2498.260, 810.560],
    ["met5", 2.300, 783.360],
    ["met5", 2498.260, 783.360],
    ["met5", 2.300, 756.160],
    ["met5", 2498.260, 756.160],
    ["met5", 2.300, 728.960],
    ["met5", 2498.260, 728.960],
    ["met5", 2.300, 701.760],
    ["met5", 2498.260, 701.760],
    ["met5", 2.300, 674.560],
    ["met5", 2498.260, 674.560],
    ["met5", 2.300, 647.360],
    ["met5", 2498.260, 647.360],
    ["met5", 2.300, 620.160],
    ["met5", 2498.260, 620.160],
    ["met5", 2.300, 592.960],
    ["met5", 2498.260, 592.960],
    ["met5", 2.300, 565.760],
    ["met5", 2498.260, 565.760],
    ["met5", 2.300, 538.560],
    ["met5", 2498.260, 538.560],
    ["met5", 2.300, 511.360],
    ["met5", 2498.260, 511.360],
    ["met5", 2.300, 484.160],
    ["met5", 2498.260, 484.160],
    ["met5", 2.300, 456.960],
    ["met5", 2498.260, 456.960],
    ["met5", 2.300, 429.760],
    ["met5", 2498.260, 429.760],
    ["met5", 2.300, 402.560],
    ["met5", 2498.260, 402.560],
    ["met5", 2.300, 375.360],
    ["met5", 2498.260, 375.360],
    ["met5", 2.300, 348.160],
    ["met5", 2498.260, 348.160],
    ["met5", 2.300, 320.960],
    ["met5", 2498.260, 320.960],
    ["met5", 2.300, 293.760],
    ["met5", 2498.260, 293.760],
    ["met5", 2.300, 266.560],
    ["met5", 2498.260, 266.560],
    ["met5", 2.300, 239.360],
    ["met5", 2498.260, 239.360],
    ["met5", 2.300, 212.160],
    ["met5", 2498.260, 212.160],
    ["met5", 2.300, 184.960],
    ["met5", 2498.260, 184.960],
    ["met5", 2.300, 157.760],
    ["met5", 2498.260, 157.760],
    ["met5", 2.300, 130.560],
    ["met5", 2498.260, 130.560],
    ["met5", 2.300, 103.360],
    ["met5", 2498.260, 103.360],
    ["met5", 2.300, 76.160],
    ["met5", 2498.260, 76.160],
    ["met5", 2.300, 48.960],
    ["met5", 2498.260, 48.960],
]
sources.VSS = [
    ["met5", 2.300, 1912.160],
    ["met5", 2498.260, 1912.160],
    ["met5", 2.300, 1884.960],
    ["met5", 2498.260, 1884.960],
    ["met5", 2.300, 1857.760],
    ["met5", 2498.260, 1857.760],
    ["met5", 2.300, 1830.560],
    ["met5", 2498.260, 1830.560],
    ["met5", 2.300, 1803.360],
    ["met5", 2498.260, 1803.360],
    ["met5", 2.300, 1776.160],
    ["met5", 2498.260, 1776.160],
    ["met5", 2.300, 1748.960],
    ["met5", 2498.260, 1748.960],
    ["met5", 2.300, 1721.760],
    ["met5", 2498.260, 1721.760],
    ["met5", 2.300, 1694.560],
    ["met5", 2498.260, 1694.560],
    ["met5", 2.300, 1667.360],
    ["met5", 2498.260, 1667.360],
    ["met5", 2.300, 1640.160],
    ["met5", 2498.260, 1640.160],
    ["met5", 2.300, 1612.960],
    ["met5", 2498.260, 1612.960],
    ["met5", 2.300, 1585.760],
    ["met5", 2498.260, 1585.760],
    ["met5", 2.300, 1558.560],
    ["met5", 2498.260, 1558.560],
    ["met5", 2.300, 1531.360],
    ["met5", 2498.260, 1531.360],
    ["met5", 2.300, 1504.160],
    ["met5", 2498.260, 1504.160],
    ["met5", 2.300, 1476.960],
    ["met5", 2498.260, 1476.960],
    ["met5", 2.300, 1449.760],
    ["met5", 2498.260, 1449.760],
    ["met5", 2.300, 1422.560],
    ["met5", 2498.260, 1422.560],
    ["met5", 2.300, 1395.360],
    ["met5", 2498.260, 1395.360],
    ["met5", 2.300, 1368.160],
    ["met5", 2498.260, 1368.160],
    ["met5", 2.300, 1340.960],
    ["met5", 2498.260, 1340.960],
    ["met5", 2.300, 1313.760],
    ["met5", 2498.260, 1313.760],
    ["met5", 2.300, 1286.560],
    ["met5", 2498.260, 1286.560],
    ["met5", 2.300, 1259.360],
    ["met5", 2498.260, 1259.360],
    ["met5", 2.300, 1232.160],
    ["met5", 2498.260, 1232.160],
    ["met5", 2.300, 1204.960],
    ["met5", 2498.260, 1204.960],
    ["met5", 2.300, 1177.760],
    ["met5", 2498.260, 1177.760],
    ["met5", 2.300, 1150.560],
    ["met5", 2498.260, 1150.560],
    ["met5", 2.300, 1123.360],
    ["met5", 2498.260, 1123.360],
    ["met5", 2.300, 1096.160],
    ["met5", 2498.260, 1096.160],
    ["met5", 2.300, 1068.960],
    ["met5", 2498.260, 1068.960],
    ["met5", 2.300, 1041.760],
    ["met5", 2498.260, 1041.760],
    ["met5", 2.300, 1014.560],
    ["met5", 2498.260, 1014.560],
    ["met5", 2.300, 987.360],
    ["met5", 2498.260, 987.360],
    ["met5", 2.300, 960.160],
    ["met5", 2498.260, 960.160],
    ["met5", 2.300, 932.960],
    ["met5", 2498.260, 932.960],
    ["met5", 2.300, 905.760],
    ["met5", 2498.260, 905.760],
    ["met5", 2.300, 878.560],
    ["met5", 2498.260, 878.560],
    ["met5", 2.300, 851.360],
    ["met5", 2498.260, 851.360],
    ["met5", 2.300, 824.160],
    ["met5", 2498.260, 824.160],
    ["met5", 2.300, 796.960],
    ["met5", 2498.260, 796.960],
    ["met5", 2.300, 769.760],
    ["met5", 2498.260, 769.760],
    ["met5", 2.300, 742.560],
    ["met5", 2498.260, 742.560],
    ["met5", 2.300, 715.360],
    ["met5", 2498.260, 715.360],
    ["met5", 2.300, 688.160],
    ["met5", 2498.260, 688.160],
    ["met5", 2.300, 660.960],
    ["met5", 2498.260, 660.960],
    ["met5", 2.300, 633.760],
    ["met5", 2498.260, 633.760],
    ["met5", 2.300, 606.560],
    ["met5", 2498.260, 606.560],
    ["met5", 2.300, 579.360],
    ["met5", 2498.260, 579.360],
    ["met5", 2.300, 552.160],
    ["met5", 2498.260, 552.160],
    ["met5", 2.300, 524.960],
    ["met5", 2498.260, 524.960],
    ["met5", 2.300, 497.760],
    ["met5", 2498.260, 497.760],
    ["met5", 2.300, 470.560],
    ["met5", 2498.260, 470.560],
    ["met5", 2.300, 443.360],
    ["met5", 2498.260, 443.360],
    ["met5", 2.300, 416.160],
    ["met5", 2498.260, 416.160],
    ["met5", 2.300, 388.960],
    ["met5", 2498.260, 388.960],
    ["met5", 2.300, 361.760],
    ["met5", 2498.260, 361.760],
    ["met5", 2.300, 334.560],
    ["met5", 2498.260, 334.560],
    ["met5", 2.300, 307.360],
    ["met5", 2498.260, 307.360],
    ["met5", 2.300, 280.160],
    ["met5", 2498.260, 280.160],
    ["met5", 2.300, 252.960],
    ["met5", 2498.260, 252.960],
    ["met5", 2.300, 225.760],
    ["met5", 2498.260, 225.760],
    ["met5", 2.300, 198.560],
    ["met5", 2498.260, 198.560],
    ["met5", 2.300, 171.360],
    ["met5", 2498.260, 171.360],
    ["met5", 2.300, 144.160],
    ["met5", 2498.260, 144.160],
    ["met5", 2.300, 116.960],
    ["met5", 2498.260, 116.960],
    ["met5", 2.300, 89.760],
    ["met5", 2498.260, 89.760],
    ["met5", 2.300, 62.560],
    ["met5", 2498.260, 62.560],
    ["met5", 2.300, 35.360],
    ["met5", 2498.260, 35.360],
]
# end feed points

# Power targets of release 1.5 (Plan, section Power): the top's own logic and clock 10% below release 1.4,
# and the whole 10% below on all but the SRAMs' 36 mW
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 16.16

[[goal]]
figure = "power_mw"
max = 126.4
