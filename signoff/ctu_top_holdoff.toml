# The top of release 1.4: release 1.3's routed top with the camera hold-off added by an ECO (eco/holdoff)
include = "signoff/ctu_top.limits.toml"
design = "designs/ctu_top_holdoff.json"

# a flat top of about 100,000 cells with six SRAMs needs longer tool time-outs
patience = 3

# the kit's density rules, with the fill of the metal fill stage in the GDS
[decks]
density = true

[files]
synth = "build/ctu_top_holdoff/synth.v"
def = "build/ctu_top_holdoff/final/ctu_top.def"
gds = "build/ctu_top_holdoff/final/ctu_top.gds"

# The ECO against the released layout of release 1.3
[frozen]
start = "build/ctu_top/final/ctu_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the hold-off's new registers join the spine's trig_clk leaf nets, the released clock gates whose registers the change makes late take their clock from a new buffer, and the logic that fed the changed registers in release 1.3 is replaced by the new netlist's and removed"
# begin ECO changes
# written by eco/holdoff/frozen_except.py (make holdoff-except) from the ECO stage's record
except = [
    # new registers on the spine's trig_clk tree
    "u_event_builder.holdoff_left*",
    "u_event_builder.holdoff_running*",
    "u_event_builder.holdoff_veto*",
    "u_ring_master.holdoff_length*",
    "u_ring_master.holdoff_vetoes*",
    # their leaf buffers, beside the leaves that they copy
    "eco_holdoff_clock_buffer_0", "eco_holdoff_clock_buffer_1", "eco_holdoff_clock_buffer_2", "eco_holdoff_clock_buffer_3",
    "eco_holdoff_clock_buffer_4", "eco_holdoff_clock_buffer_5", "eco_holdoff_clock_buffer_6", "eco_holdoff_clock_buffer_7",
    "eco_holdoff_clock_buffer_branch_0", "eco_holdoff_clock_buffer_branch_2", "eco_holdoff_clock_buffer_branch_5",
    # released clock gates whose registers came late, taken off their leaf onto a new buffer, and those buffers
    "u_ring_master.g_subarray[0].u_mask_gate.u_gate", "u_ring_master.g_subarray[3].u_mask_gate.u_gate",
    "u_ring_master.g_subarray[6].u_mask_gate.u_gate", "u_ring_master.g_subarray[7].u_mask_gate.u_gate",
    "eco_holdoff_clock_buffer_gate_0",
    # logic of the changed registers in release 1.3, with its repair buffers, removed by the sweep
    "_10928_", "_13019_", "_13023_", "_13024_", "_13025_", "_13026_", "_13027_", "_13028_",
    "_13029_", "_13030_", "_13031_", "_13032_", "_13033_", "_13034_", "_13035_", "_13036_",
    "_13037_", "_13038_", "_13039_", "_13040_", "_13042_", "_13043_", "_13044_", "_13045_",
    "_13046_", "_13048_", "_13049_", "_13050_", "_13051_", "_13052_", "_13053_", "_13054_",
    "_13055_", "_13056_", "_13057_", "_13058_", "_13059_", "_13061_", "_13062_", "_13063_",
    "_13064_", "_13065_", "_13066_", "_13067_", "_13068_", "_13069_", "_13070_", "_13071_",
    "_13072_", "_13073_", "_13074_", "_13075_", "_13076_", "_13077_", "_13078_", "_13079_",
    "_13080_", "_13083_", "_13084_", "_13085_", "_13086_", "_13087_", "_13088_", "_13176_",
    "_13211_", "_13212_", "_13213_", "_13214_", "_13215_", "_13327_", "_13328_", "_13329_",
    "_13330_", "_13331_", "_13332_", "_13333_", "_13334_", "_13336_", "_13337_", "_13338_",
    "_13339_", "_13340_", "_13341_", "_13342_", "_13343_", "_13344_", "_13345_", "_13346_",
    "_13347_", "_13348_", "_13349_", "_13350_", "_13351_", "_13352_", "_13353_", "_13354_",
    "_13355_", "_13356_", "_13357_", "_13358_", "_13359_", "_13360_", "_13361_", "_13362_",
    "_13363_", "_13364_", "_13365_", "_13366_", "_13367_", "_13368_", "_13369_", "_13370_",
    "_13371_", "_13372_", "_13373_", "_13374_", "_13375_", "_13376_", "_13377_", "_13378_",
    "_13379_", "_13380_", "_13381_", "_13382_", "_13383_", "_13384_", "_13385_", "_13386_",
    "_13387_", "_13388_", "_13389_", "_13390_", "_13391_", "_13392_", "_13394_", "_13395_",
    "_13396_", "_13397_", "_13398_", "_13534_", "_13535_", "_13568_", "_13569_", "_13570_",
    "_13571_", "_13572_", "_13574_", "_13576_", "_13577_", "_13578_", "_13579_", "_13580_",
    "_13581_", "_13582_", "_13583_", "_13584_", "_13585_", "_13586_", "_13587_", "_13588_",
    "_13589_", "_13590_", "_13591_", "_13593_", "_13594_", "_13595_", "_13596_", "_13597_",
    "_13598_", "_13599_", "_13600_", "_13601_", "_13602_", "_13603_", "_13604_", "_13606_",
    "_13607_", "_13608_", "_13609_", "_13612_", "_13613_", "_13614_", "_13615_", "_13616_",
    "_13617_", "_13618_", "_13619_", "_13620_", "_13621_", "_13648_", "_15243_", "_15462_",
    "_15463_", "_16425_", "_16428_", "_16429_", "_16431_", "_16432_", "_16433_", "_16434_",
    "_16437_", "_16438_", "_16439_", "_16440_", "_16441_", "_16442_", "_16445_", "_16447_",
    "_16448_", "_16449_", "_16475_", "_16478_", "_16481_", "_16482_", "_16483_", "_16484_",
    "_16485_", "_16486_", "_16488_", "_16489_", "_16491_", "_16492_", "_16493_", "_16494_",
    "_16495_", "_16496_", "_16497_", "_16498_", "_16499_", "_16501_", "_16502_", "_16505_",
    "_16506_", "_16507_", "_16508_", "_16511_", "_16512_", "_16513_", "_16515_", "_16516_",
    "_16518_", "_16519_", "_16520_", "_16521_", "_16522_", "_16523_", "_16524_", "_16525_",
    "_16527_", "_16528_", "_16530_", "_16531_", "_16534_", "_16535_", "_16536_", "_16538_",
    "_16539_", "_16541_", "_16542_", "_16543_", "_16544_", "_16545_", "_16546_", "_16547_",
    "_16549_", "_16550_", "_16552_", "_16553_", "_16556_", "_16557_", "_16558_", "_16560_",
    "_16561_", "_16565_", "_16566_", "_16569_", "_16570_", "_16571_", "_16573_", "_16575_",
    "_16576_", "_16578_", "_16579_", "_16582_", "_16583_", "_16584_", "_16588_", "_16589_",
    "_16592_", "_16593_", "_16594_", "_16600_", "_16602_", "_16603_", "_16604_", "_16605_",
    "_16606_", "_16607_", "_16608_", "_16609_", "_16610_", "_16611_", "_16614_", "_16615_",
    "_16618_", "_16619_", "_16621_", "_16622_", "_16623_", "_16624_", "_16625_", "_16626_",
    "_16627_", "_16628_", "_16629_", "_16630_", "_16631_", "_16632_", "_16633_", "_16634_",
    "_16635_", "_16637_", "_16638_", "_16639_", "_16641_", "_16642_", "_16643_", "_16644_",
    "_16645_", "_16646_", "_16647_", "_16648_", "_16649_", "_16650_", "_16651_", "_16652_",
    "_16653_", "_16654_", "_16655_", "_16656_", "_16657_", "_16658_", "_16659_", "_16661_",
    "_16662_", "_16663_", "_16664_", "_16665_", "_16666_", "_16667_", "_16668_", "_16669_",
    "_16670_", "_16671_", "_16672_", "_16673_", "_16675_", "_16676_", "_16677_", "_16678_",
    "_16679_", "_16680_", "_16681_", "_16682_", "_16683_", "_16684_", "_16686_", "_16687_",
    "_16689_", "_16690_", "_16691_", "_16692_", "_16693_", "_16694_", "_16695_", "_16696_",
    "_16697_", "_16698_", "_16699_", "_16700_", "_16701_", "_16703_", "_16704_", "_16705_",
    "_16706_", "_16707_", "_16708_", "_16709_", "_16710_", "_16712_", "_16713_", "_16714_",
    "_16715_", "_16717_", "_16718_", "_16719_", "_16720_", "_16721_", "_16722_", "_16723_",
    "_16724_", "_16725_", "_16726_", "_16727_", "_16728_", "_16730_", "_16731_", "_16732_",
    "_16733_", "_16734_", "_16735_", "_16737_", "_16738_", "_16740_", "_16741_", "_16743_",
    "_16744_", "_16745_", "_16746_", "_16747_", "_16748_", "_16749_", "_16750_", "_16751_",
    "_16752_", "_16753_", "_16754_", "_16756_", "_16757_", "_17570_", "_17571_", "_17572_",
    "_17573_", "_17574_", "_17575_", "_17576_", "_17577_", "_17578_", "_17579_", "_17580_",
    "_17581_", "_17582_", "_17583_", "_17584_", "_17585_", "_17586_", "_17587_", "_17588_",
    "_17589_", "_17590_", "_17591_", "_17592_", "_17593_", "_19631_", "_19632_", "_19633_",
    "_19655_", "_19656_", "_19659_", "_20119_", "_20120_", "_20121_", "_20122_", "_20123_",
    "_20124_", "_20125_", "_20126_", "_20127_", "_20128_", "_20129_", "_20130_", "_20131_",
    "_20132_", "_20133_", "_20134_", "_20135_", "_20136_", "_20137_", "_20138_", "_20139_",
    "_20140_", "_20141_", "_20143_", "_20144_", "_20145_", "_20146_", "_20147_", "_20148_",
    "_20149_", "_20150_", "_20151_", "_20152_", "_20153_", "_20154_", "_20155_", "_20156_",
    "_20157_", "_20158_", "_20159_", "_20160_", "_20161_", "_20162_", "_20163_", "_20164_",
    "_20165_", "_20166_", "_20167_", "_20168_", "_20169_", "_20170_", "_20171_", "_20172_",
    "_20173_", "_20174_", "_20175_", "_20176_", "_20177_", "_20178_", "_20179_", "_20180_",
    "_20181_", "_20182_", "_20183_", "_20184_", "_20185_", "_20186_", "_20187_", "_20188_",
    "_20189_", "_20190_", "_20191_", "_20192_", "_20193_", "_20194_", "_20195_", "_20196_",
    "_20197_", "_20198_", "_20199_", "_20200_", "_20201_", "_20202_", "_20203_", "_20204_",
    "_20205_", "_20206_", "_20207_", "_20208_", "_20209_", "_20210_", "_20211_", "_20212_",
    "_20213_", "_20214_", "_20215_", "_20216_", "_20217_", "_20218_", "_20219_", "_20220_",
    "_20221_", "_20222_", "_20223_", "_20224_", "_20225_", "_20226_", "_20227_", "_20228_",
    "_20229_", "_20230_", "_20231_", "_20232_", "_20233_", "_20234_", "_20235_", "_20236_",
    "_20237_", "_20238_", "_20239_", "_20240_", "_20241_", "_20242_", "_20243_", "_20244_",
    "_20245_", "_20246_", "_20247_", "_20248_", "_20249_", "_20250_", "_20251_", "_20252_",
    "_20253_", "_20254_", "_20255_", "_20256_", "_20257_", "_20258_", "_20259_", "_20260_",
    "_20261_", "_20262_", "_20263_", "_20264_", "_20266_", "_20268_", "_20270_", "_20272_",
    "_20274_", "_20276_", "_20278_", "_20279_", "_20280_", "_20281_", "_20796_", "load_slew8101",
    "load_slew8174", "load_slew8175", "load_slew8176", "load_slew8181", "load_slew8182", "load_slew8183", "load_slew8184", "load_slew8185",
    "load_slew8189", "load_slew8190", "load_slew8191", "load_slew8192", "load_slew8193", "load_slew8194", "load_slew8195", "load_slew8196",
    "load_slew8197", "load_slew8198", "load_slew8199", "load_slew8200", "load_slew8206", "load_slew8214", "load_slew8217", "rebuffer1123",
    "rebuffer1124", "rebuffer2056", "rebuffer2058", "rebuffer2061", "rebuffer2562", "rebuffer2819", "rebuffer2914", "rebuffer2919",
    "rebuffer2924", "rebuffer2967", "rebuffer2977", "rebuffer2978", "rebuffer2980", "rebuffer2981", "rebuffer2982", "rebuffer2991",
    "rebuffer3023", "rebuffer3025", "rebuffer3029", "rebuffer3030", "rebuffer3031", "rebuffer3032", "rebuffer3033", "rebuffer3034",
    "rebuffer3035", "rebuffer3037", "rebuffer3038", "rebuffer3040", "rebuffer3041", "rebuffer3042", "rebuffer3043", "rebuffer3045",
    "rebuffer3046", "rebuffer3048", "rebuffer3049", "rebuffer3074", "rebuffer3076", "rebuffer3077", "rebuffer3081", "rebuffer3082",
    "rebuffer3083", "rebuffer3096", "rebuffer3097", "rebuffer3098", "rebuffer3099", "rebuffer3101", "rebuffer3102", "rebuffer3103",
    "rebuffer3105", "rebuffer3106", "rebuffer3107", "rebuffer3108", "rebuffer3109", "rebuffer3110", "rebuffer3111", "rebuffer3112",
    "rebuffer3113", "rebuffer3114", "rebuffer3127", "rebuffer3132", "rebuffer3133", "rebuffer3134", "rebuffer3135", "rebuffer3136",
    "rebuffer3161", "rebuffer3162", "rebuffer3163", "rebuffer3261", "rebuffer3295", "rebuffer4568", "rebuffer4615", "rebuffer4790",
    "rebuffer4791", "rebuffer5023", "rebuffer5062", "rebuffer5063", "rebuffer5161", "rebuffer5165", "rebuffer5188", "rebuffer5194",
    "rebuffer5196", "rebuffer5204", "rebuffer5205", "rebuffer642", "rebuffer643", "rebuffer644", "rebuffer645", "rebuffer655",
    "rebuffer8570", "rebuffer905", "rebuffer906", "remap10599", "remap10633", "remap10654", "remap10655", "remap8675",
    "remap8676", "remap8706", "remap8707", "remap9127", "remap9153", "remap9154", "remap9155", "remap9156",
    "remap9201", "remap9202", "remap9208", "remap9209", "remap9210", "remap9211", "remap9223", "remap9224",
    "remap9248", "remap9249", "remap9250", "remap9257", "remap9258", "remap9259", "remap9268", "remap9269",
    "remap9270", "remap9271", "remap9304", "remap9305", "remap9310", "remap9311", "remap9358", "remap9359",
    "remap9360", "remap9369", "remap9370", "remap9371", "remap9372", "remap9373", "remap9374", "remap9375",
    "remap9376", "remap9377", "remap9378", "remap9401", "remap9402", "remap9403", "remap9404", "remap9405",
    "remap9406", "remap9419", "remap9420", "remap9561", "remap9562",
]
# end ECO changes

# Targets of the ECO, from the plan (Camera hold-off ECO)
[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 850

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6000

# Power targets of release 1.5 (Plan, section Power): the changed top's own logic and clock 10% below
# release 1.4, and the whole 10% below on all but the SRAMs' 36 mW
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 16.61

[[goal]]
figure = "power_mw"
max = 126.8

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
