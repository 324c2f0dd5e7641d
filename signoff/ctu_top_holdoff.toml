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
reason = "the hold-off's new registers join the spine's trig_clk leaf nets, and the logic that fed the changed registers in release 1.3 is replaced by the new netlist's and removed"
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
    "eco_holdoff_clock_buffer_8", "eco_holdoff_clock_buffer_9", "eco_holdoff_clock_buffer_branch_0",
    # logic of the changed registers in release 1.3, with its repair buffers, removed by the sweep
    "_12408_", "_12427_", "_12554_", "_13567_", "_13568_", "_13569_", "_13570_", "_13571_",
    "_13572_", "_13573_", "_13574_", "_13575_", "_13576_", "_13582_", "_13583_", "_13585_",
    "_13586_", "_13587_", "_13588_", "_13589_", "_13590_", "_13591_", "_13592_", "_13593_",
    "_13594_", "_13595_", "_13596_", "_13597_", "_13598_", "_13599_", "_13600_", "_13601_",
    "_13602_", "_13603_", "_13604_", "_13605_", "_13606_", "_13607_", "_13608_", "_13609_",
    "_13610_", "_13611_", "_13612_", "_13613_", "_13614_", "_13615_", "_13616_", "_13617_",
    "_13618_", "_13620_", "_13622_", "_13623_", "_13624_", "_13625_", "_13626_", "_13627_",
    "_13628_", "_13629_", "_13630_", "_13631_", "_13632_", "_13633_", "_13634_", "_13635_",
    "_13639_", "_13640_", "_13641_", "_13642_", "_13652_", "_13653_", "_13654_", "_13655_",
    "_13656_", "_13657_", "_13658_", "_13659_", "_13660_", "_13661_", "_13662_", "_13663_",
    "_13664_", "_13665_", "_13666_", "_13667_", "_13668_", "_13669_", "_13670_", "_13671_",
    "_13672_", "_13673_", "_13674_", "_13675_", "_13676_", "_13677_", "_13678_", "_13679_",
    "_13680_", "_13681_", "_13682_", "_13683_", "_13684_", "_13685_", "_13686_", "_13687_",
    "_13688_", "_13689_", "_13690_", "_13691_", "_13692_", "_13693_", "_13694_", "_13695_",
    "_13696_", "_13697_", "_13698_", "_13699_", "_13700_", "_13701_", "_13702_", "_13703_",
    "_13704_", "_13705_", "_13706_", "_13707_", "_13708_", "_13709_", "_13842_", "_13843_",
    "_13844_", "_13845_", "_13846_", "_13847_", "_13848_", "_13881_", "_13882_", "_13883_",
    "_13885_", "_13886_", "_13887_", "_13888_", "_13889_", "_13890_", "_13891_", "_13892_",
    "_13893_", "_13894_", "_13895_", "_13896_", "_13897_", "_13898_", "_13899_", "_13900_",
    "_13901_", "_13902_", "_13903_", "_13904_", "_13905_", "_13906_", "_13907_", "_13908_",
    "_13909_", "_13910_", "_13911_", "_13912_", "_13913_", "_13914_", "_13915_", "_13916_",
    "_13917_", "_13918_", "_13919_", "_13921_", "_13922_", "_13923_", "_13924_", "_13926_",
    "_13927_", "_13928_", "_13929_", "_13930_", "_13931_", "_13932_", "_13933_", "_13934_",
    "_13935_", "_13936_", "_13937_", "_15203_", "_15204_", "_15205_", "_15320_", "_15321_",
    "_15322_", "_15323_", "_16303_", "_16309_", "_16310_", "_16311_", "_16312_", "_16314_",
    "_16315_", "_16316_", "_16317_", "_16320_", "_16321_", "_16323_", "_16332_", "_16333_",
    "_16334_", "_16342_", "_16343_", "_16354_", "_16355_", "_16357_", "_16358_", "_16359_",
    "_16360_", "_16361_", "_16362_", "_16363_", "_16364_", "_16365_", "_16366_", "_16367_",
    "_16368_", "_16369_", "_16370_", "_16371_", "_16372_", "_16373_", "_16374_", "_16375_",
    "_16376_", "_16377_", "_16378_", "_16381_", "_16382_", "_16385_", "_16389_", "_16391_",
    "_16392_", "_16393_", "_16395_", "_16396_", "_16397_", "_16398_", "_16399_", "_16400_",
    "_16401_", "_16402_", "_16403_", "_16406_", "_16407_", "_16409_", "_16411_", "_16412_",
    "_16413_", "_16416_", "_16418_", "_16419_", "_16420_", "_16422_", "_16423_", "_16424_",
    "_16425_", "_16426_", "_16427_", "_16428_", "_16429_", "_16430_", "_16431_", "_16433_",
    "_16434_", "_16436_", "_16438_", "_16439_", "_16442_", "_16443_", "_16444_", "_16447_",
    "_16448_", "_16452_", "_16453_", "_16456_", "_16457_", "_16458_", "_16459_", "_16460_",
    "_16461_", "_16462_", "_16463_", "_16464_", "_16465_", "_16466_", "_16467_", "_16468_",
    "_16469_", "_16470_", "_16473_", "_16474_", "_16477_", "_16478_", "_16479_", "_16480_",
    "_16481_", "_16482_", "_16483_", "_16484_", "_16485_", "_16486_", "_16487_", "_16488_",
    "_16489_", "_16490_", "_16491_", "_16492_", "_16493_", "_16494_", "_16496_", "_16497_",
    "_16499_", "_16500_", "_16502_", "_16503_", "_16504_", "_16505_", "_16506_", "_16507_",
    "_16508_", "_16509_", "_16510_", "_16511_", "_16512_", "_16514_", "_16515_", "_16516_",
    "_16518_", "_16520_", "_16522_", "_16526_", "_16532_", "_16533_", "_16534_", "_16535_",
    "_16536_", "_16537_", "_16538_", "_16539_", "_16540_", "_16541_", "_16542_", "_16543_",
    "_16544_", "_16545_", "_16546_", "_16547_", "_16548_", "_16550_", "_16551_", "_16552_",
    "_16553_", "_16554_", "_16555_", "_16556_", "_16557_", "_16558_", "_16559_", "_16560_",
    "_16561_", "_16562_", "_16564_", "_16565_", "_16566_", "_16567_", "_16568_", "_16569_",
    "_16570_", "_16571_", "_16572_", "_16573_", "_16574_", "_16575_", "_16576_", "_16578_",
    "_16579_", "_16580_", "_16581_", "_16582_", "_16583_", "_16584_", "_16585_", "_16586_",
    "_16587_", "_16588_", "_16589_", "_16590_", "_16592_", "_16593_", "_16594_", "_16595_",
    "_16596_", "_16597_", "_16598_", "_16599_", "_16601_", "_16602_", "_16603_", "_16604_",
    "_16606_", "_16607_", "_16608_", "_16609_", "_16610_", "_16611_", "_16612_", "_16613_",
    "_16614_", "_16615_", "_16616_", "_16617_", "_16619_", "_16620_", "_16621_", "_16622_",
    "_16623_", "_16624_", "_16625_", "_16626_", "_16628_", "_16629_", "_16630_", "_16631_",
    "_16633_", "_16634_", "_16635_", "_16636_", "_16637_", "_16638_", "_16639_", "_16640_",
    "_16641_", "_16642_", "_16643_", "_16644_", "_16646_", "_16647_", "_17388_", "_17389_",
    "_17390_", "_17391_", "_17392_", "_17393_", "_17394_", "_17395_", "_17396_", "_17397_",
    "_17398_", "_17399_", "_17400_", "_17401_", "_17402_", "_17403_", "_17404_", "_17405_",
    "_17406_", "_17407_", "_17408_", "_17409_", "_17410_", "_17411_", "_19966_", "_19967_",
    "_19969_", "_19970_", "_19971_", "_19972_", "_19973_", "_19974_", "_19975_", "_19976_",
    "_19977_", "_19978_", "_19979_", "_19980_", "_19981_", "_19982_", "_19983_", "_19984_",
    "_19985_", "_19986_", "_19987_", "_19988_", "_19989_", "_19990_", "_19991_", "_19992_",
    "_19993_", "_19994_", "_19995_", "_19996_", "_19997_", "_19998_", "_19999_", "_20000_",
    "_20001_", "_20002_", "_20003_", "_20004_", "_20005_", "_20006_", "_20007_", "_20008_",
    "_20009_", "_20010_", "_20011_", "_20012_", "_20013_", "_20014_", "_20015_", "_20016_",
    "_20017_", "_20018_", "_20019_", "_20020_", "_20021_", "_20022_", "_20023_", "_20024_",
    "_20025_", "_20026_", "_20028_", "_20029_", "_20030_", "_20031_", "_20032_", "_20033_",
    "_20034_", "_20035_", "_20036_", "_20037_", "_20038_", "_20039_", "_20040_", "_20041_",
    "_20042_", "_20043_", "_20044_", "_20045_", "_20046_", "_20047_", "_20048_", "_20049_",
    "_20050_", "_20051_", "_20052_", "_20053_", "_20054_", "_20055_", "_20056_", "_20057_",
    "_20058_", "_20059_", "_20060_", "_20061_", "_20062_", "_20063_", "_20064_", "_20065_",
    "_20066_", "_20067_", "_20068_", "_20069_", "_20070_", "_20071_", "_20072_", "_20073_",
    "_20074_", "_20075_", "_20076_", "_20077_", "_20078_", "_20079_", "_20080_", "_20081_",
    "_20082_", "_20083_", "_20084_", "_20085_", "_20086_", "_20087_", "_20088_", "_20089_",
    "_20090_", "_20091_", "_20092_", "_20093_", "_20094_", "_20095_", "_20096_", "_20097_",
    "_20098_", "_20099_", "_20100_", "_20101_", "_20102_", "_20103_", "_20104_", "_20105_",
    "_20106_", "_20107_", "_20108_", "_20109_", "_20110_", "_20111_", "_20112_", "_20113_",
    "_20114_", "_20115_", "_20116_", "_20117_", "_20118_", "_20119_", "_20120_", "_20121_",
    "_20122_", "_20123_", "_20124_", "_20125_", "_20126_", "_20128_", "_20129_", "_20131_",
    "_20133_", "_20135_", "_20137_", "_20139_", "_20141_", "_20143_", "_20144_", "_20145_",
    "_20146_", "_20658_", "fanout8166", "hold10898", "load_slew10874", "load_slew7795", "load_slew7796", "load_slew8136",
    "load_slew8143", "load_slew8145", "load_slew8147", "load_slew8154", "load_slew8155", "load_slew8156", "load_slew8168", "load_slew8169",
    "load_slew8176", "max_length10857", "rebuffer1009", "rebuffer1010", "rebuffer10420", "rebuffer10463", "rebuffer2027", "rebuffer2028",
    "rebuffer2029", "rebuffer2384", "rebuffer2768", "rebuffer2862", "rebuffer2864", "rebuffer2865", "rebuffer2866", "rebuffer2911",
    "rebuffer2915", "rebuffer2916", "rebuffer2917", "rebuffer2918", "rebuffer2919", "rebuffer2954", "rebuffer2957", "rebuffer2959",
    "rebuffer2962", "rebuffer2964", "rebuffer2965", "rebuffer2967", "rebuffer2968", "rebuffer2969", "rebuffer2970", "rebuffer2971",
    "rebuffer2972", "rebuffer2973", "rebuffer2975", "rebuffer2976", "rebuffer2977", "rebuffer2978", "rebuffer2979", "rebuffer2980",
    "rebuffer2981", "rebuffer3000", "rebuffer3003", "rebuffer3004", "rebuffer3005", "rebuffer3006", "rebuffer3007", "rebuffer3008",
    "rebuffer3024", "rebuffer3025", "rebuffer3026", "rebuffer3027", "rebuffer3028", "rebuffer3032", "rebuffer3036", "rebuffer3037",
    "rebuffer3038", "rebuffer3049", "rebuffer3050", "rebuffer3051", "rebuffer3055", "rebuffer3057", "rebuffer3058", "rebuffer3059",
    "rebuffer3061", "rebuffer3093", "rebuffer3094", "rebuffer3132", "rebuffer3133", "rebuffer3178", "rebuffer3183", "rebuffer4483",
    "rebuffer4484", "rebuffer4485", "rebuffer5109", "rebuffer5114", "rebuffer5115", "rebuffer5116", "rebuffer5127", "rebuffer5128",
    "rebuffer5129", "rebuffer5140", "rebuffer5144", "rebuffer5163", "rebuffer5210", "rebuffer588", "rebuffer596", "rebuffer8358",
    "rebuffer836", "rebuffer8432", "rebuffer8781", "rebuffer8792", "rebuffer8797", "rebuffer8812", "rebuffer938", "rebuffer939",
    "rebuffer9771", "rebuffer9772", "rebuffer9779", "remap10125", "remap10189", "remap10201", "remap10202", "remap10262",
    "remap10263", "remap8946", "remap8947", "remap9054", "remap9088", "remap9091", "remap9147", "remap9148",
    "remap9149", "remap9150", "remap9151", "remap9152", "remap9166", "remap9167", "remap9168", "remap9169",
    "remap9172", "remap9173", "remap9174", "remap9175", "remap9176", "remap9177", "remap9178", "remap9179",
    "remap9180", "remap9181", "remap9236", "remap9510", "remap9538", "remap9608", "remap9609",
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
