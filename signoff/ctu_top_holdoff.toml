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
reason = "the hold-off's new registers join the spine's trig_clk leaf nets, the logic that fed the changed registers in release 1.3 is replaced by the new netlist's and removed, and four released clock cells of the spine's and pclk's trees are sized in their places against the load of the change"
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
    # released clock cells of the spine's and pclk's trees sized in their places against the change's load
    "clkbuf_1_1_0_htree_spine_tap_clk", "clkbuf_leaf_33_htree_spine_tap_clk", "clkbuf_leaf_37_htree_spine_tap_clk", "pclk_pad29240",
    # logic of the changed registers in release 1.3, with its repair buffers, removed by the sweep
    "_11085_", "_11086_", "_11087_", "_11088_", "_11089_", "_11090_", "_11091_", "_11092_",
    "_11093_", "_11095_", "_11096_", "_11097_", "_11098_", "_11099_", "_11100_", "_11101_",
    "_11102_", "_11103_", "_11104_", "_11105_", "_11106_", "_11107_", "_11108_", "_11109_",
    "_11110_", "_11111_", "_11112_", "_11113_", "_11114_", "_11115_", "_11116_", "_11117_",
    "_11118_", "_11119_", "_11120_", "_11121_", "_11122_", "_11123_", "_11124_", "_11125_",
    "_11126_", "_11127_", "_11128_", "_11129_", "_11130_", "_11131_", "_11132_", "_11133_",
    "_11134_", "_11135_", "_11136_", "_11137_", "_11138_", "_11139_", "_11140_", "_11141_",
    "_11142_", "_11143_", "_11144_", "_11145_", "_11146_", "_11147_", "_11148_", "_11149_",
    "_11150_", "_11151_", "_11152_", "_11153_", "_11154_", "_11158_", "_11406_", "_11502_",
    "_11503_", "_11504_", "_11505_", "_11506_", "_11507_", "_11508_", "_11509_", "_11510_",
    "_11511_", "_11512_", "_11513_", "_11514_", "_11515_", "_11516_", "_11517_", "_12408_",
    "_12409_", "_12410_", "_12411_", "_12412_", "_12413_", "_12414_", "_12415_", "_12416_",
    "_12417_", "_12418_", "_12419_", "_12420_", "_12421_", "_12422_", "_12423_", "_12424_",
    "_12425_", "_12426_", "_12427_", "_12428_", "_12429_", "_12430_", "_12431_", "_12432_",
    "_12433_", "_12434_", "_12435_", "_12436_", "_12437_", "_12438_", "_12439_", "_12440_",
    "_12441_", "_12442_", "_12443_", "_12444_", "_12445_", "_12446_", "_12447_", "_12448_",
    "_12449_", "_12450_", "_12451_", "_12452_", "_12453_", "_12454_", "_12455_", "_12456_",
    "_12457_", "_12458_", "_12459_", "_12460_", "_12461_", "_12462_", "_12463_", "_12464_",
    "_12465_", "_12466_", "_12467_", "_12468_", "_12470_", "_12471_", "_12472_", "_12473_",
    "_12474_", "_12475_", "_12476_", "_12608_", "_12610_", "_12611_", "_12612_", "_12646_",
    "_12647_", "_12648_", "_12649_", "_12650_", "_12651_", "_12652_", "_12653_", "_12654_",
    "_12655_", "_12656_", "_12657_", "_12658_", "_12659_", "_12660_", "_12661_", "_12662_",
    "_12663_", "_12664_", "_12665_", "_12666_", "_12667_", "_12668_", "_12669_", "_12670_",
    "_12671_", "_12672_", "_12673_", "_12674_", "_12675_", "_12676_", "_12677_", "_12678_",
    "_12679_", "_12680_", "_12681_", "_12682_", "_12683_", "_12685_", "_12686_", "_12687_",
    "_12688_", "_12689_", "_12690_", "_12691_", "_12692_", "_12693_", "_12694_", "_12695_",
    "_12696_", "_12697_", "_12698_", "_12699_", "_12700_", "_15719_", "_15720_", "_15723_",
    "_15724_", "_15725_", "_15726_", "_15732_", "_15733_", "_15735_", "_15736_", "_15739_",
    "_15741_", "_15753_", "_15756_", "_15757_", "_15758_", "_15790_", "_15791_", "_15792_",
    "_15796_", "_15797_", "_15806_", "_15807_", "_15808_", "_15809_", "_15810_", "_15811_",
    "_15812_", "_15813_", "_15814_", "_15815_", "_15816_", "_15817_", "_15818_", "_15819_",
    "_15821_", "_15822_", "_15823_", "_15824_", "_15825_", "_15826_", "_15827_", "_15829_",
    "_15830_", "_15832_", "_15835_", "_15837_", "_15838_", "_15841_", "_15842_", "_15843_",
    "_15844_", "_15845_", "_15846_", "_15847_", "_15848_", "_15849_", "_15850_", "_15852_",
    "_15855_", "_15856_", "_15859_", "_15861_", "_15862_", "_15863_", "_15864_", "_15865_",
    "_15866_", "_15867_", "_15868_", "_15869_", "_15870_", "_15871_", "_15872_", "_15873_",
    "_15874_", "_15875_", "_15877_", "_15880_", "_15881_", "_15884_", "_15886_", "_15887_",
    "_15888_", "_15889_", "_15890_", "_15891_", "_15892_", "_15895_", "_15896_", "_15899_",
    "_15901_", "_15902_", "_15903_", "_15904_", "_15905_", "_15907_", "_15908_", "_15910_",
    "_15911_", "_15914_", "_15915_", "_15916_", "_15917_", "_15920_", "_15921_", "_15924_",
    "_15926_", "_15927_", "_15928_", "_15929_", "_15930_", "_15932_", "_15933_", "_15934_",
    "_15935_", "_15936_", "_15937_", "_15938_", "_15939_", "_15940_", "_15941_", "_15942_",
    "_15943_", "_15945_", "_15946_", "_15950_", "_15951_", "_15952_", "_15953_", "_15954_",
    "_15955_", "_15956_", "_15957_", "_15958_", "_15959_", "_15960_", "_15961_", "_15962_",
    "_15963_", "_15964_", "_15965_", "_15966_", "_15967_", "_15969_", "_15970_", "_15971_",
    "_15972_", "_15973_", "_15974_", "_15975_", "_15976_", "_15977_", "_15978_", "_15979_",
    "_15980_", "_15981_", "_15982_", "_15983_", "_15984_", "_15985_", "_15986_", "_15987_",
    "_15988_", "_15989_", "_15990_", "_15991_", "_15992_", "_15993_", "_15994_", "_15995_",
    "_15996_", "_15998_", "_15999_", "_16000_", "_16001_", "_16002_", "_16003_", "_16004_",
    "_16005_", "_16006_", "_16007_", "_16008_", "_16009_", "_16010_", "_16011_", "_16012_",
    "_16013_", "_16014_", "_16015_", "_16016_", "_16017_", "_16018_", "_16019_", "_16020_",
    "_16021_", "_16022_", "_16023_", "_16024_", "_16025_", "_16026_", "_16027_", "_16028_",
    "_16029_", "_16031_", "_16032_", "_16033_", "_16034_", "_16035_", "_16036_", "_16037_",
    "_16038_", "_16039_", "_16040_", "_16041_", "_16042_", "_16043_", "_16044_", "_16045_",
    "_16047_", "_16048_", "_16049_", "_16050_", "_16051_", "_16052_", "_16053_", "_16054_",
    "_16055_", "_16056_", "_16057_", "_16058_", "_16059_", "_16061_", "_16062_", "_16063_",
    "_16064_", "_16065_", "_16066_", "_16067_", "_16068_", "_16069_", "_16070_", "_16071_",
    "_16072_", "_16073_", "_16075_", "_16076_", "_16077_", "_16078_", "_16079_", "_16080_",
    "_16081_", "_16082_", "_16083_", "_16084_", "_16085_", "_16086_", "_16087_", "_16088_",
    "_16090_", "_16091_", "_17294_", "_17295_", "_17296_", "_17297_", "_17298_", "_17299_",
    "_17300_", "_17301_", "_17302_", "_17303_", "_17304_", "_17305_", "_17306_", "_17307_",
    "_17308_", "_17309_", "_17310_", "_17311_", "_17312_", "_17313_", "_17314_", "_17315_",
    "_17316_", "_17317_", "_20428_", "_20429_", "_20430_", "_20431_", "_20433_", "_20434_",
    "_20435_", "_20436_", "_20437_", "_20438_", "_20439_", "_20440_", "_20441_", "_20443_",
    "_20444_", "_20445_", "_20446_", "_20447_", "_20448_", "_20449_", "_20450_", "_20451_",
    "_20452_", "_20453_", "_20454_", "_20455_", "_20456_", "_20457_", "_20458_", "_20459_",
    "_20460_", "_20461_", "_20462_", "_20463_", "_20464_", "_20465_", "_20466_", "_20467_",
    "_20468_", "_20469_", "_20470_", "_20471_", "_20472_", "_20473_", "_20474_", "_20475_",
    "_20476_", "_20477_", "_20478_", "_20479_", "_20480_", "_20481_", "_20482_", "_20483_",
    "_20485_", "_20486_", "_20487_", "_20488_", "_20489_", "_20490_", "_20491_", "_20492_",
    "_20493_", "_20494_", "_20495_", "_20496_", "_20497_", "_20498_", "_20499_", "_20500_",
    "_20501_", "_20502_", "_20503_", "_20504_", "_20505_", "_20506_", "_20507_", "_20508_",
    "_20509_", "_20510_", "_20511_", "_20512_", "_20513_", "_20514_", "_20515_", "_20516_",
    "_20517_", "_20518_", "_20519_", "_20520_", "_20521_", "_20522_", "_20523_", "_20524_",
    "_20525_", "_20526_", "_20527_", "_20528_", "_20529_", "_20530_", "_20531_", "_20532_",
    "_20533_", "_20534_", "_20535_", "_20536_", "_20537_", "_20538_", "_20539_", "_20540_",
    "_20541_", "_20542_", "_20543_", "_20544_", "_20545_", "_20546_", "_20547_", "_20548_",
    "_20549_", "_20550_", "_20551_", "_20552_", "_20553_", "_20554_", "_20555_", "_20556_",
    "_20557_", "_20558_", "_20559_", "_20560_", "_20561_", "_20562_", "_20563_", "_20564_",
    "_20565_", "_20566_", "_20567_", "_20568_", "_20569_", "_20570_", "_20571_", "_20572_",
    "_20573_", "_20574_", "_20575_", "_20576_", "_20577_", "_20578_", "_20579_", "_20580_",
    "_20581_", "_20582_", "_20583_", "_20584_", "_20585_", "_20586_", "_20587_", "_20588_",
    "_20589_", "_20590_", "_20591_", "_20593_", "_20594_", "_20596_", "_20598_", "_20600_",
    "_20602_", "_20604_", "_20606_", "_20608_", "_20609_", "_20610_", "_20611_", "_20612_",
    "_21143_", "fanout8100", "hold11438", "load_slew8052", "load_slew8053", "load_slew8054", "load_slew8055", "load_slew8061",
    "load_slew8062", "load_slew8063", "load_slew8064", "load_slew8070", "load_slew8075", "load_slew8078", "load_slew8079", "load_slew8080",
    "load_slew8081", "load_slew8082", "load_slew8083", "load_slew8096", "load_slew8102", "rebuffer1001", "rebuffer1002", "rebuffer10463",
    "rebuffer1076", "rebuffer1077", "rebuffer1987", "rebuffer1988", "rebuffer1989", "rebuffer2285", "rebuffer2347", "rebuffer2348",
    "rebuffer2800", "rebuffer2805", "rebuffer2911", "rebuffer2912", "rebuffer2913", "rebuffer2914", "rebuffer2915", "rebuffer2954",
    "rebuffer2955", "rebuffer2956", "rebuffer2957", "rebuffer2959", "rebuffer2964", "rebuffer2992", "rebuffer2997", "rebuffer3006",
    "rebuffer3007", "rebuffer3009", "rebuffer3011", "rebuffer3012", "rebuffer3013", "rebuffer3014", "rebuffer3015", "rebuffer3017",
    "rebuffer3050", "rebuffer3051", "rebuffer3052", "rebuffer3053", "rebuffer3056", "rebuffer3057", "rebuffer3058", "rebuffer3059",
    "rebuffer3060", "rebuffer3062", "rebuffer3086", "rebuffer3090", "rebuffer3091", "rebuffer3092", "rebuffer3093", "rebuffer3094",
    "rebuffer3095", "rebuffer3096", "rebuffer3097", "rebuffer3098", "rebuffer3099", "rebuffer3101", "rebuffer3102", "rebuffer3103",
    "rebuffer3104", "rebuffer3126", "rebuffer3142", "rebuffer3143", "rebuffer3144", "rebuffer3145", "rebuffer3147", "rebuffer3148",
    "rebuffer3150", "rebuffer3165", "rebuffer3166", "rebuffer3167", "rebuffer3169", "rebuffer3170", "rebuffer3172", "rebuffer3173",
    "rebuffer3175", "rebuffer3176", "rebuffer3177", "rebuffer3178", "rebuffer3179", "rebuffer3180", "rebuffer3181", "rebuffer3202",
    "rebuffer3203", "rebuffer3227", "rebuffer3228", "rebuffer3229", "rebuffer4466", "rebuffer4478", "rebuffer4626", "rebuffer4627",
    "rebuffer4905", "rebuffer4911", "rebuffer4912", "rebuffer5052", "rebuffer5053", "rebuffer5056", "rebuffer5075", "rebuffer5076",
    "rebuffer5077", "rebuffer5117", "rebuffer5118", "rebuffer5119", "rebuffer5123", "rebuffer5125", "rebuffer5227", "rebuffer611",
    "rebuffer612", "rebuffer613", "rebuffer614", "rebuffer615", "rebuffer622", "rebuffer626", "rebuffer627", "rebuffer628",
    "rebuffer816", "rebuffer849", "rebuffer850", "rebuffer924", "rebuffer925", "rebuffer9451", "rebuffer9479", "remap10012",
    "remap9557", "remap9751", "remap9775", "remap9776", "remap9781", "remap9822", "remap9838", "remap9854",
    "remap9861", "remap9862", "remap9863", "remap9866", "remap9867", "remap9894", "remap9895", "remap9896",
    "remap9897", "remap9902", "remap9903", "remap9904", "remap9905", "remap9906", "remap9907", "remap9911",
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
max = 4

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
