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
    # logic of the changed registers in release 1.3, with its repair buffers, removed by the sweep
    "_11675_", "_13358_", "_13359_", "_13360_", "_13361_", "_13362_", "_13363_", "_13364_",
    "_13365_", "_13366_", "_13367_", "_13368_", "_13369_", "_13370_", "_13371_", "_13372_",
    "_13374_", "_13375_", "_13376_", "_13377_", "_13378_", "_13379_", "_13380_", "_13382_",
    "_13384_", "_13385_", "_13386_", "_13387_", "_13388_", "_13389_", "_13390_", "_13391_",
    "_13392_", "_13393_", "_13394_", "_13395_", "_13396_", "_13397_", "_13398_", "_13399_",
    "_13400_", "_13401_", "_13402_", "_13403_", "_13404_", "_13405_", "_13406_", "_13407_",
    "_13408_", "_13409_", "_13410_", "_13411_", "_13412_", "_13413_", "_13414_", "_13415_",
    "_13416_", "_13417_", "_13418_", "_13419_", "_13420_", "_13421_", "_13422_", "_13423_",
    "_13424_", "_13425_", "_13426_", "_13427_", "_13428_", "_13429_", "_13430_", "_13879_",
    "_15091_", "_15181_", "_15182_", "_15185_", "_15186_", "_15187_", "_15188_", "_15189_",
    "_15190_", "_15192_", "_15193_", "_15194_", "_15195_", "_15196_", "_15197_", "_15198_",
    "_15199_", "_15200_", "_15201_", "_15202_", "_15203_", "_15204_", "_15205_", "_15206_",
    "_15207_", "_15208_", "_15209_", "_15210_", "_15211_", "_15212_", "_15213_", "_15214_",
    "_15215_", "_15216_", "_15217_", "_15225_", "_15226_", "_15227_", "_15228_", "_15229_",
    "_15230_", "_15231_", "_15232_", "_15233_", "_15234_", "_15235_", "_15236_", "_15237_",
    "_15238_", "_15240_", "_15241_", "_15242_", "_15243_", "_15244_", "_15245_", "_15246_",
    "_15248_", "_15249_", "_15252_", "_15253_", "_15254_", "_15255_", "_15256_", "_15257_",
    "_15258_", "_15259_", "_15260_", "_15261_", "_15433_", "_15434_", "_15435_", "_15436_",
    "_15469_", "_15470_", "_15471_", "_15472_", "_15473_", "_15474_", "_15475_", "_15476_",
    "_15477_", "_15478_", "_15479_", "_15480_", "_15481_", "_15482_", "_15483_", "_15484_",
    "_15485_", "_15486_", "_15487_", "_15488_", "_15489_", "_15490_", "_15491_", "_15492_",
    "_15493_", "_15494_", "_15495_", "_15496_", "_15497_", "_15498_", "_15499_", "_15500_",
    "_15502_", "_15503_", "_15504_", "_15505_", "_15506_", "_15507_", "_15508_", "_15509_",
    "_15510_", "_15511_", "_15512_", "_15515_", "_15516_", "_15517_", "_15518_", "_15519_",
    "_15520_", "_16488_", "_17411_", "_17414_", "_17419_", "_17425_", "_17432_", "_17433_",
    "_17448_", "_17451_", "_17454_", "_17456_", "_17458_", "_17459_", "_17460_", "_17461_",
    "_17463_", "_17469_", "_17470_", "_17474_", "_17476_", "_17479_", "_17480_", "_17481_",
    "_17482_", "_17484_", "_17488_", "_17490_", "_17491_", "_17492_", "_17494_", "_17497_",
    "_17498_", "_17499_", "_17501_", "_17502_", "_17503_", "_17504_", "_17506_", "_17509_",
    "_17510_", "_17511_", "_17512_", "_17513_", "_17514_", "_17515_", "_17516_", "_17517_",
    "_17518_", "_17519_", "_17520_", "_17521_", "_17522_", "_17524_", "_17525_", "_17526_",
    "_17527_", "_17530_", "_17532_", "_17533_", "_17534_", "_17535_", "_17536_", "_17537_",
    "_17538_", "_17539_", "_17540_", "_17541_", "_17542_", "_17543_", "_17544_", "_17546_",
    "_17548_", "_17549_", "_17551_", "_17552_", "_17553_", "_17554_", "_17555_", "_17556_",
    "_17557_", "_17559_", "_17560_", "_17561_", "_17562_", "_17563_", "_17564_", "_17565_",
    "_17566_", "_17567_", "_17568_", "_17571_", "_17572_", "_17574_", "_17575_", "_17576_",
    "_17577_", "_17578_", "_17579_", "_17580_", "_17583_", "_17584_", "_17585_", "_17588_",
    "_17589_", "_17590_", "_17592_", "_17593_", "_17594_", "_17595_", "_17596_", "_17597_",
    "_17599_", "_17600_", "_17601_", "_17604_", "_17606_", "_17607_", "_17608_", "_17609_",
    "_17610_", "_17611_", "_17612_", "_17613_", "_17614_", "_17615_", "_17616_", "_17617_",
    "_17618_", "_17619_", "_17620_", "_17621_", "_17622_", "_17623_", "_17624_", "_17625_",
    "_17626_", "_17627_", "_17628_", "_17629_", "_17630_", "_17631_", "_17632_", "_17633_",
    "_17634_", "_17635_", "_17636_", "_17642_", "_17643_", "_17644_", "_17646_", "_17647_",
    "_17648_", "_17649_", "_17650_", "_17652_", "_17653_", "_17654_", "_17655_", "_17656_",
    "_17657_", "_17658_", "_17664_", "_17667_", "_17670_", "_17671_", "_17672_", "_17673_",
    "_17674_", "_17675_", "_17676_", "_17677_", "_17678_", "_17679_", "_17680_", "_17681_",
    "_17682_", "_17684_", "_17685_", "_17686_", "_17688_", "_17689_", "_17690_", "_17693_",
    "_17694_", "_17695_", "_17696_", "_17698_", "_17700_", "_17701_", "_17702_", "_17703_",
    "_17704_", "_17705_", "_17706_", "_17707_", "_17708_", "_17709_", "_17711_", "_17712_",
    "_17713_", "_17714_", "_17715_", "_17716_", "_17717_", "_17718_", "_17719_", "_17720_",
    "_17721_", "_17723_", "_17724_", "_17725_", "_17726_", "_17727_", "_17728_", "_17729_",
    "_17730_", "_17731_", "_17732_", "_17733_", "_17734_", "_17737_", "_17738_", "_17739_",
    "_17740_", "_17741_", "_17742_", "_17743_", "_17744_", "_17745_", "_17746_", "_17748_",
    "_17750_", "_17751_", "_17752_", "_17754_", "_17755_", "_17757_", "_17758_", "_17759_",
    "_17760_", "_17761_", "_17762_", "_19001_", "_19002_", "_19003_", "_19004_", "_19005_",
    "_19006_", "_19007_", "_19008_", "_19009_", "_19010_", "_19011_", "_19012_", "_19013_",
    "_19014_", "_19015_", "_19016_", "_19017_", "_19018_", "_19019_", "_19020_", "_19021_",
    "_19022_", "_19023_", "_19024_", "_19840_", "_19841_", "_19842_", "_19843_", "_19844_",
    "_19845_", "_19846_", "_19847_", "_19848_", "_19849_", "_19850_", "_19851_", "_19852_",
    "_19853_", "_19854_", "_19855_", "_19856_", "_21415_", "_21416_", "_21552_", "_21553_",
    "_21619_", "_21620_", "_21621_", "_21622_", "_21623_", "_21624_", "_21625_", "_21626_",
    "_21627_", "_21628_", "_21629_", "_21630_", "_21631_", "_21632_", "_21633_", "_21634_",
    "_21635_", "_21636_", "_21637_", "_21638_", "_21639_", "_21640_", "_21641_", "_21642_",
    "_21643_", "_21644_", "_21645_", "_21646_", "_21647_", "_21648_", "_21649_", "_21650_",
    "_21651_", "_21652_", "_21653_", "_21654_", "_21655_", "_21656_", "_21657_", "_21658_",
    "_21659_", "_21660_", "_21661_", "_21662_", "_21663_", "_21664_", "_21665_", "_21666_",
    "_21667_", "_21668_", "_21669_", "_21670_", "_21671_", "_21672_", "_21673_", "_21674_",
    "_21675_", "_21676_", "_21677_", "_21678_", "_21679_", "_21680_", "_21681_", "_21682_",
    "_21683_", "_21684_", "_21685_", "_21686_", "_21687_", "_21688_", "_21689_", "_21690_",
    "_21691_", "_21692_", "_21693_", "_21694_", "_21695_", "_21696_", "_21697_", "_21698_",
    "_21699_", "_21700_", "_21701_", "_21702_", "_21703_", "_21704_", "_21705_", "_21706_",
    "_21707_", "_21708_", "_21709_", "_21710_", "_21711_", "_21712_", "_21713_", "_21714_",
    "_21715_", "_21716_", "_21717_", "_21718_", "_21719_", "_21720_", "_21721_", "_21722_",
    "_21723_", "_21724_", "_21725_", "_21726_", "_21727_", "_21728_", "_21729_", "_21730_",
    "_21731_", "_21732_", "_21733_", "_21734_", "_21735_", "_21736_", "_21737_", "_21738_",
    "_21739_", "_21740_", "_21741_", "_21742_", "_21743_", "_21744_", "_21745_", "_21746_",
    "_21747_", "_21748_", "_21749_", "_21750_", "_21751_", "_21752_", "_21753_", "_21754_",
    "_21755_", "_21756_", "_21757_", "_21758_", "_21759_", "_21760_", "_21761_", "_21762_",
    "_21764_", "_21765_", "_21767_", "_21769_", "_21771_", "_21773_", "_21775_", "_21777_",
    "_21779_", "_21780_", "_21781_", "_21782_", "_22278_", "antbuf11490", "load_slew8382", "load_slew8461",
    "load_slew8476", "rebuffer10174", "rebuffer10732", "rebuffer10758", "rebuffer1301", "rebuffer1368", "rebuffer1369", "rebuffer1452",
    "rebuffer1453", "rebuffer1571", "rebuffer1572", "rebuffer1662", "rebuffer1663", "rebuffer2420", "rebuffer2456", "rebuffer2458",
    "rebuffer2545", "rebuffer2579", "rebuffer2786", "rebuffer2790", "rebuffer2791", "rebuffer2852", "rebuffer2884", "rebuffer2888",
    "rebuffer2889", "rebuffer2968", "rebuffer2978", "rebuffer2980", "rebuffer2983", "rebuffer2984", "rebuffer2985", "rebuffer2986",
    "rebuffer2987", "rebuffer3060", "rebuffer3061", "rebuffer3064", "rebuffer3065", "rebuffer3066", "rebuffer3068", "rebuffer3070",
    "rebuffer3071", "rebuffer3072", "rebuffer3116", "rebuffer3118", "rebuffer3119", "rebuffer3120", "rebuffer3121", "rebuffer3122",
    "rebuffer3123", "rebuffer3134", "rebuffer3162", "rebuffer3166", "rebuffer3167", "rebuffer3168", "rebuffer3169", "rebuffer3170",
    "rebuffer3171", "rebuffer3172", "rebuffer3196", "rebuffer3197", "rebuffer3198", "rebuffer3199", "rebuffer3200", "rebuffer3202",
    "rebuffer3204", "rebuffer3205", "rebuffer3206", "rebuffer3207", "rebuffer3208", "rebuffer3250", "rebuffer3251", "rebuffer3260",
    "rebuffer3261", "rebuffer3262", "rebuffer3263", "rebuffer3264", "rebuffer3266", "rebuffer3268", "rebuffer3269", "rebuffer3272",
    "rebuffer3273", "rebuffer3274", "rebuffer3310", "rebuffer3321", "rebuffer3360", "rebuffer3366", "rebuffer3382", "rebuffer4644",
    "rebuffer4645", "rebuffer4667", "rebuffer4678", "rebuffer4945", "rebuffer5169", "rebuffer5170", "rebuffer5351", "rebuffer5380",
    "rebuffer5422", "rebuffer5441", "rebuffer5455", "rebuffer5461", "rebuffer5463", "rebuffer8656", "rebuffer8660", "rebuffer8668",
    "rebuffer8669", "rebuffer8743", "rebuffer9022", "rebuffer9028", "rebuffer9037", "rebuffer9041", "rebuffer9059", "rebuffer9064",
    "rebuffer9065", "rebuffer9081", "rebuffer975", "rebuffer977", "rebuffer983", "rebuffer987", "rebuffer9953", "remap10330",
    "remap10331", "remap9194", "remap9197", "remap9198", "remap9199", "remap9367", "remap9377", "remap9378",
    "remap9379", "remap9387", "remap9404", "remap9419", "remap9420", "remap9421", "remap9422", "remap9428",
    "remap9429", "remap9430", "remap9431", "remap9432", "remap9438", "remap9439", "remap9440", "remap9441",
    "remap9447", "remap9448", "remap9449", "remap9450", "remap9451", "remap9452", "remap9469", "remap9470",
    "remap9484", "remap9530", "remap9531", "remap9701", "remap9702",
]
# end ECO changes

# Targets of the ECO, from the plan (Camera hold-off ECO)
[[goal]]
figure = "cells_added"
max = 2050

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
max = 4900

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
