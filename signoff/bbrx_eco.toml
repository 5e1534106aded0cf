# Sign-off of the functional ECO of bbrx on the routed layout of release 1.2
include = "signoff/bbrx_eco.limits.toml"
name = "bbrx_eco"
design = "build/eco/design.json"

# Build folder of the ECO
[vars]
build = "build/eco"

# The patched RTL's netlist, and the ECO's routed DEF and its merged GDS
[files]
synth = "$build/synth/bbrx.v"
def = "$build/results/eco.def"
gds = "$build/results/final.gds"

# The base routed layout, of which the ECO keeps ports, pins, outline, clock tree and every cell's place
[frozen]
start = "build/flow/results/route_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_062710_", "_062803_", "_062828_", "_062829_", "_062839_", "_062840_", "_062841_", "_062846_",
    "_062847_", "_062848_", "_062849_", "_062850_", "_062853_", "_062854_", "_062855_", "_062871_",
    "_062875_", "_062878_", "_062879_", "_062888_", "_062902_", "_062941_", "_062942_", "_062949_",
    "_062956_", "_062957_", "_062958_", "_062960_", "_062961_", "_062962_", "_062981_", "_063038_",
    "_063039_", "_063042_", "_063043_", "_063044_", "_063045_", "_063047_", "_063048_", "_063052_",
    "_063056_", "_063058_", "_063059_", "_063061_", "_063076_", "_063077_", "_063086_", "_063087_",
    "_063115_", "_063116_", "_063150_", "_063152_", "_063159_", "_063161_", "_063165_", "_063170_",
    "_063171_", "_076496_", "_076499_", "_076500_", "_076501_", "_076502_", "_076503_", "_076506_",
    "_076507_", "_076511_", "_077010_", "_077026_", "_077030_", "_077033_", "_077034_", "_077035_",
    "_077038_", "_077039_", "_077041_", "_077048_", "_077049_", "_077050_", "_077064_", "_077065_",
    "_077067_", "_077068_", "_077069_", "_077070_", "_077071_", "_077072_", "_077073_", "_077078_",
    "_077088_", "_077090_", "_077095_", "_077096_", "_077097_", "_077100_", "_077101_", "_077103_",
    "_077105_", "_077140_", "_077141_", "_077149_", "_077150_", "_077155_", "_090257_", "_090338_",
    "_090339_", "_090343_", "_090346_", "_090347_", "_090361_", "_090362_", "_090363_", "_090367_",
    "_090586_", "_090587_", "_090588_", "_090589_", "_090590_", "_090925_", "_090926_", "_090928_",
    "_090929_", "_090930_", "_090932_", "_090964_", "_090966_", "_090967_", "_090968_", "_091402_",
    "_091403_", "_091469_", "_091471_", "_091690_", "_091693_", "_091694_", "_091695_", "_091696_",
    "_091697_", "_091790_", "_095864_", "_095866_", "_095874_", "_095875_", "_095883_", "_100355_",
    "_100397_", "_100398_", "_100399_", "_100400_", "_100402_", "_100403_", "_100404_", "_100405_",
    "_100420_", "_100421_", "_100422_", "_100423_", "_100424_", "_100425_", "_100426_", "_100525_",
    "_100526_", "_100537_", "_100538_", "_100539_", "_100540_", "_100541_", "_100542_", "_100543_",
    "_100544_", "_100545_", "_100546_", "_100547_", "_100548_", "_100561_", "_100565_", "_100566_",
    "_100567_", "_100568_", "_100613_", "_100614_", "_100615_", "_100617_", "_100618_", "_100620_",
    "_100621_", "_100622_", "_100623_", "_100624_", "_100625_", "_100626_", "_100627_", "_100628_",
    "_100629_", "_100630_", "_100631_", "_100632_", "_100633_", "_100641_", "_100643_", "_100644_",
    "_100645_", "_100646_", "_100647_", "_107387_", "_107388_", "_107389_", "_107396_", "_107586_",
    "_107588_", "_107591_", "_107592_", "_107594_", "_107595_", "_107596_", "_108660_", "_108662_",
    "_108663_", "_108667_", "_108681_", "_108682_", "_108683_", "_108684_", "_108685_", "_108686_",
    "_108687_", "_108699_", "_108707_", "_108727_", "_108744_", "_108748_", "_108749_", "_108750_",
    "_108751_", "_108752_", "_108753_", "_108754_", "_108755_", "_108756_", "_108757_", "_108760_",
    "_108761_", "_108769_", "_108785_", "_108809_", "_111376_", "_111381_", "_111382_", "_111383_",
    "_111384_", "_111551_", "_111559_", "_111563_", "_112231_", "_112257_", "_112281_", "_112321_",
    "_112331_", "_112333_", "_112334_", "_112335_", "_112352_", "_112356_", "_112364_", "_112366_",
    "_112367_", "_113986_", "_113987_", "_113988_", "_113989_", "_113990_", "_113991_", "_113992_",
    "_113993_", "_113994_", "_113995_", "_113996_", "_113997_", "_113998_", "_113999_", "_114000_",
    "_114001_", "_114002_", "_114107_", "_114136_", "_114137_", "_114457_", "_114458_", "_114526_",
    "_114527_", "_114538_", "_114541_", "_114570_", "_114571_", "_114573_", "_114574_", "_114583_",
    "_114585_", "_114589_", "_114590_", "_114615_", "_114616_", "_114618_", "_114619_", "_114646_",
    "_114656_", "_114659_", "_114662_", "_114665_", "_114666_", "_114667_", "_114668_", "_114670_",
    "_114671_", "_114673_", "_114675_", "_114678_", "_114679_", "_114682_", "_114683_", "_114685_",
    "_114686_", "_114687_", "_114688_", "_114689_", "_114697_", "_115651_", "_115652_", "_115666_",
    "_115667_", "_115668_", "_115670_", "_115671_", "_116661_", "_116685_", "_116687_", "_116688_",
    "_116689_", "_116704_", "_116705_", "_116706_", "_116730_", "_116732_", "_116751_", "_116755_",
    "_116756_", "_117373_", "_117374_", "_117800_", "rebuffer15874", "rebuffer15926", "rebuffer15973", "rebuffer18737",
    "rebuffer19109", "rebuffer24097", "rebuffer26247", "rebuffer26275", "rebuffer26277", "rebuffer2805", "rebuffer2806", "rebuffer28589",
    "rebuffer28592", "rebuffer28598", "rebuffer28611", "rebuffer28625", "rebuffer4435", "rebuffer4436", "rebuffer4437", "rebuffer4438",
    "rebuffer4442", "remap22317", "remap22321", "remap22322", "remap25502", "remap25503", "remap25542", "remap25543",
    "remap25579", "remap25580", "remap25618", "remap25624", "remap25808", "remap25809", "remap25812", "remap25813",
    "remap25821", "remap25822",
]
reason = "the cones of the changed registers are swept and placed anew, and fill cells are taken out where the new cells go and placed again"

# Modes: functional, and scan shift at 25 MHz
[[mode]]
name = "func"
sdc = ["constraints/bbrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbrx_shift.sdc"]

# Memories from the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Clock pins, driven from the PLL and the fabric's clock tree
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_8"

# SRAM test port and scan: 40% of their clock's period in every mode
[[timing.port]]
name = "bist_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# Fabric reset, released on an hclk edge with the AHB budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"

# Core reset, asynchronous and bounded by a maximum delay
[[timing.port]]
name = "rst_core_n"
driver = "sg13g2_buf_2"

# Scan shift: the tester drives and reads every port at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan is stitched in layout, so the RTL's scan outputs are tied low and the enable reaches only the clock gates
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan enable tree are added in layout; functional mode holds scan_en low"

# Clock-domain crossings between clk_core and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.ack_q", "u_cfg_cross.req_q", "u_status_cross.sack_q", "u_status_cross.sreq_q"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each sampled by a bbrx_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.hold_q"]
to = ["u_cfg_cross.abort_q", "u_cfg_cross.config_q"]
reason = "configuration word held on hclk from its request until its acknowledge, loaded into the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cross.hold_q"]
to = ["u_status_cross.status_q"]
reason = "status word held on clk_core from its request until its acknowledge, loaded on hclk on the synchronized request"

# Resets, in functional mode; shift mode bypasses the synchronizers to the pin
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "the core reset pin, asserted at any time and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage2_q"]
reason = "the synchronized core reset reaches the fabric side only through the configuration crossing's own reset synchronizer"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which the slave answers alike"

# Memory outputs whose Liberty limit no load meets
[[timing.macro_pin]]
name = ["g_chan*.u_channel.u_*.u_macro/A_DOUT*"]
reason = "the memories' Liberty sets max_capacitance 6.4e-14 on A_DOUT in a library whose unit is pF, which no load meets; their delay tables reach 0.064 pF, the limit that was meant, and the flow keeps each read register beside its pin"

# Supply feed points
# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1 stripes:
# straps 10 um wide, each net's repeating every 100 um, VSS centred at 25 um and VDD at 75 um above the block's origin.
# Written by scripts/supply_sources.py from the routed DEF; do not edit by hand.
[power]
sources.VDD = [
    ["TopMetal1", 61.48, 75.0], ["TopMetal1", 137.08, 75.0], ["TopMetal1", 212.68, 75.0], ["TopMetal1", 288.28, 75.0],
    ["TopMetal1", 363.88, 75.0], ["TopMetal1", 439.48, 75.0], ["TopMetal1", 515.08, 75.0], ["TopMetal1", 590.68, 75.0],
    ["TopMetal1", 666.28, 75.0], ["TopMetal1", 741.88, 75.0], ["TopMetal1", 817.48, 75.0], ["TopMetal1", 893.08, 75.0],
    ["TopMetal1", 968.68, 75.0], ["TopMetal1", 1044.28, 75.0], ["TopMetal1", 1119.88, 75.0], ["TopMetal1", 1195.48, 75.0],
    ["TopMetal1", 1271.08, 75.0], ["TopMetal1", 1346.68, 75.0], ["TopMetal1", 1422.28, 75.0], ["TopMetal1", 1497.88, 75.0],
    ["TopMetal1", 1573.48, 75.0], ["TopMetal1", 1649.08, 75.0], ["TopMetal1", 1724.68, 75.0], ["TopMetal1", 1800.28, 75.0],
    ["TopMetal1", 1875.88, 75.0], ["TopMetal1", 1951.48, 75.0], ["TopMetal1", 2027.08, 75.0], ["TopMetal1", 2102.68, 75.0],
    ["TopMetal1", 2178.28, 75.0], ["TopMetal1", 61.48, 175.0], ["TopMetal1", 137.08, 175.0], ["TopMetal1", 212.68, 175.0],
    ["TopMetal1", 288.28, 175.0], ["TopMetal1", 363.88, 175.0], ["TopMetal1", 439.48, 175.0], ["TopMetal1", 515.08, 175.0],
    ["TopMetal1", 590.68, 175.0], ["TopMetal1", 666.28, 175.0], ["TopMetal1", 741.88, 175.0], ["TopMetal1", 817.48, 175.0],
    ["TopMetal1", 893.08, 175.0], ["TopMetal1", 968.68, 175.0], ["TopMetal1", 1044.28, 175.0], ["TopMetal1", 1119.88, 175.0],
    ["TopMetal1", 1195.48, 175.0], ["TopMetal1", 1271.08, 175.0], ["TopMetal1", 1346.68, 175.0], ["TopMetal1", 1422.28, 175.0],
    ["TopMetal1", 1497.88, 175.0], ["TopMetal1", 1573.48, 175.0], ["TopMetal1", 1649.08, 175.0], ["TopMetal1", 1724.68, 175.0],
    ["TopMetal1", 1800.28, 175.0], ["TopMetal1", 1875.88, 175.0], ["TopMetal1", 1951.48, 175.0], ["TopMetal1", 2027.08, 175.0],
    ["TopMetal1", 2102.68, 175.0], ["TopMetal1", 2178.28, 175.0], ["TopMetal1", 61.48, 275.0], ["TopMetal1", 137.08, 275.0],
    ["TopMetal1", 212.68, 275.0], ["TopMetal1", 288.28, 275.0], ["TopMetal1", 363.88, 275.0], ["TopMetal1", 439.48, 275.0],
    ["TopMetal1", 515.08, 275.0], ["TopMetal1", 590.68, 275.0], ["TopMetal1", 666.28, 275.0], ["TopMetal1", 741.88, 275.0],
    ["TopMetal1", 817.48, 275.0], ["TopMetal1", 893.08, 275.0], ["TopMetal1", 968.68, 275.0], ["TopMetal1", 1044.28, 275.0],
    ["TopMetal1", 1119.88, 275.0], ["TopMetal1", 1195.48, 275.0], ["TopMetal1", 1271.08, 275.0], ["TopMetal1", 1346.68, 275.0],
    ["TopMetal1", 1422.28, 275.0], ["TopMetal1", 1497.88, 275.0], ["TopMetal1", 1573.48, 275.0], ["TopMetal1", 1649.08, 275.0],
    ["TopMetal1", 1724.68, 275.0], ["TopMetal1", 1800.28, 275.0], ["TopMetal1", 1875.88, 275.0], ["TopMetal1", 1951.48, 275.0],
    ["TopMetal1", 2027.08, 275.0], ["TopMetal1", 2102.68, 275.0], ["TopMetal1", 2178.28, 275.0], ["TopMetal1", 61.48, 375.0],
    ["TopMetal1", 137.08, 375.0], ["TopMetal1", 212.68, 375.0], ["TopMetal1", 288.28, 375.0], ["TopMetal1", 363.88, 375.0],
    ["TopMetal1", 439.48, 375.0], ["TopMetal1", 515.08, 375.0], ["TopMetal1", 590.68, 375.0], ["TopMetal1", 666.28, 375.0],
    ["TopMetal1", 741.88, 375.0], ["TopMetal1", 817.48, 375.0], ["TopMetal1", 893.08, 375.0], ["TopMetal1", 968.68, 375.0],
    ["TopMetal1", 1044.28, 375.0], ["TopMetal1", 1119.88, 375.0], ["TopMetal1", 1195.48, 375.0], ["TopMetal1", 1271.08, 375.0],
    ["TopMetal1", 1346.68, 375.0], ["TopMetal1", 1422.28, 375.0], ["TopMetal1", 1497.88, 375.0], ["TopMetal1", 1573.48, 375.0],
    ["TopMetal1", 1649.08, 375.0], ["TopMetal1", 1724.68, 375.0], ["TopMetal1", 1800.28, 375.0], ["TopMetal1", 1875.88, 375.0],
    ["TopMetal1", 1951.48, 375.0], ["TopMetal1", 2027.08, 375.0], ["TopMetal1", 2102.68, 375.0], ["TopMetal1", 2178.28, 375.0],
    ["TopMetal1", 61.48, 475.0], ["TopMetal1", 137.08, 475.0], ["TopMetal1", 212.68, 475.0], ["TopMetal1", 288.28, 475.0],
    ["TopMetal1", 363.88, 475.0], ["TopMetal1", 439.48, 475.0], ["TopMetal1", 515.08, 475.0], ["TopMetal1", 590.68, 475.0],
    ["TopMetal1", 666.28, 475.0], ["TopMetal1", 741.88, 475.0], ["TopMetal1", 817.48, 475.0], ["TopMetal1", 893.08, 475.0],
    ["TopMetal1", 968.68, 475.0], ["TopMetal1", 1044.28, 475.0], ["TopMetal1", 1119.88, 475.0], ["TopMetal1", 1195.48, 475.0],
    ["TopMetal1", 1271.08, 475.0], ["TopMetal1", 1346.68, 475.0], ["TopMetal1", 1422.28, 475.0], ["TopMetal1", 1497.88, 475.0],
    ["TopMetal1", 1573.48, 475.0], ["TopMetal1", 1649.08, 475.0], ["TopMetal1", 1724.68, 475.0], ["TopMetal1", 1800.28, 475.0],
    ["TopMetal1", 1875.88, 475.0], ["TopMetal1", 1951.48, 475.0], ["TopMetal1", 2027.08, 475.0], ["TopMetal1", 2102.68, 475.0],
    ["TopMetal1", 2178.28, 475.0], ["TopMetal1", 61.48, 575.0], ["TopMetal1", 137.08, 575.0], ["TopMetal1", 212.68, 575.0],
    ["TopMetal1", 288.28, 575.0], ["TopMetal1", 363.88, 575.0], ["TopMetal1", 439.48, 575.0], ["TopMetal1", 515.08, 575.0],
    ["TopMetal1", 590.68, 575.0], ["TopMetal1", 666.28, 575.0], ["TopMetal1", 741.88, 575.0], ["TopMetal1", 817.48, 575.0],
    ["TopMetal1", 893.08, 575.0], ["TopMetal1", 968.68, 575.0], ["TopMetal1", 1044.28, 575.0], ["TopMetal1", 1119.88, 575.0],
    ["TopMetal1", 1195.48, 575.0], ["TopMetal1", 1271.08, 575.0], ["TopMetal1", 1346.68, 575.0], ["TopMetal1", 1422.28, 575.0],
    ["TopMetal1", 1497.88, 575.0], ["TopMetal1", 1573.48, 575.0], ["TopMetal1", 1649.08, 575.0], ["TopMetal1", 1724.68, 575.0],
    ["TopMetal1", 1800.28, 575.0], ["TopMetal1", 1875.88, 575.0], ["TopMetal1", 1951.48, 575.0], ["TopMetal1", 2027.08, 575.0],
    ["TopMetal1", 2102.68, 575.0], ["TopMetal1", 2178.28, 575.0], ["TopMetal1", 61.48, 675.0], ["TopMetal1", 137.08, 675.0],
    ["TopMetal1", 212.68, 675.0], ["TopMetal1", 288.28, 675.0], ["TopMetal1", 363.88, 675.0], ["TopMetal1", 439.48, 675.0],
    ["TopMetal1", 515.08, 675.0], ["TopMetal1", 590.68, 675.0], ["TopMetal1", 666.28, 675.0], ["TopMetal1", 741.88, 675.0],
    ["TopMetal1", 817.48, 675.0], ["TopMetal1", 893.08, 675.0], ["TopMetal1", 968.68, 675.0], ["TopMetal1", 1044.28, 675.0],
    ["TopMetal1", 1119.88, 675.0], ["TopMetal1", 1195.48, 675.0], ["TopMetal1", 1271.08, 675.0], ["TopMetal1", 1346.68, 675.0],
    ["TopMetal1", 1422.28, 675.0], ["TopMetal1", 1497.88, 675.0], ["TopMetal1", 1573.48, 675.0], ["TopMetal1", 1649.08, 675.0],
    ["TopMetal1", 1724.68, 675.0], ["TopMetal1", 1800.28, 675.0], ["TopMetal1", 1875.88, 675.0], ["TopMetal1", 1951.48, 675.0],
    ["TopMetal1", 2027.08, 675.0], ["TopMetal1", 2102.68, 675.0], ["TopMetal1", 2178.28, 675.0], ["TopMetal1", 61.48, 775.0],
    ["TopMetal1", 137.08, 775.0], ["TopMetal1", 212.68, 775.0], ["TopMetal1", 288.28, 775.0], ["TopMetal1", 363.88, 775.0],
    ["TopMetal1", 439.48, 775.0], ["TopMetal1", 515.08, 775.0], ["TopMetal1", 590.68, 775.0], ["TopMetal1", 666.28, 775.0],
    ["TopMetal1", 741.88, 775.0], ["TopMetal1", 817.48, 775.0], ["TopMetal1", 893.08, 775.0], ["TopMetal1", 968.68, 775.0],
    ["TopMetal1", 1044.28, 775.0], ["TopMetal1", 1119.88, 775.0], ["TopMetal1", 1195.48, 775.0], ["TopMetal1", 1271.08, 775.0],
    ["TopMetal1", 1346.68, 775.0], ["TopMetal1", 1422.28, 775.0], ["TopMetal1", 1497.88, 775.0], ["TopMetal1", 1573.48, 775.0],
    ["TopMetal1", 1649.08, 775.0], ["TopMetal1", 1724.68, 775.0], ["TopMetal1", 1800.28, 775.0], ["TopMetal1", 1875.88, 775.0],
    ["TopMetal1", 1951.48, 775.0], ["TopMetal1", 2027.08, 775.0], ["TopMetal1", 2102.68, 775.0], ["TopMetal1", 2178.28, 775.0],
    ["TopMetal1", 61.48, 875.0], ["TopMetal1", 137.08, 875.0], ["TopMetal1", 212.68, 875.0], ["TopMetal1", 288.28, 875.0],
    ["TopMetal1", 363.88, 875.0], ["TopMetal1", 439.48, 875.0], ["TopMetal1", 515.08, 875.0], ["TopMetal1", 590.68, 875.0],
    ["TopMetal1", 666.28, 875.0], ["TopMetal1", 741.88, 875.0], ["TopMetal1", 817.48, 875.0], ["TopMetal1", 893.08, 875.0],
    ["TopMetal1", 968.68, 875.0], ["TopMetal1", 1044.28, 875.0], ["TopMetal1", 1119.88, 875.0], ["TopMetal1", 1195.48, 875.0],
    ["TopMetal1", 1271.08, 875.0], ["TopMetal1", 1346.68, 875.0], ["TopMetal1", 1422.28, 875.0], ["TopMetal1", 1497.88, 875.0],
    ["TopMetal1", 1573.48, 875.0], ["TopMetal1", 1649.08, 875.0], ["TopMetal1", 1724.68, 875.0], ["TopMetal1", 1800.28, 875.0],
    ["TopMetal1", 1875.88, 875.0], ["TopMetal1", 1951.48, 875.0], ["TopMetal1", 2027.08, 875.0], ["TopMetal1", 2102.68, 875.0],
    ["TopMetal1", 2178.28, 875.0], ["TopMetal1", 61.48, 975.0], ["TopMetal1", 137.08, 975.0], ["TopMetal1", 212.68, 975.0],
    ["TopMetal1", 288.28, 975.0], ["TopMetal1", 363.88, 975.0], ["TopMetal1", 439.48, 975.0], ["TopMetal1", 515.08, 975.0],
    ["TopMetal1", 590.68, 975.0], ["TopMetal1", 666.28, 975.0], ["TopMetal1", 741.88, 975.0], ["TopMetal1", 817.48, 975.0],
    ["TopMetal1", 893.08, 975.0], ["TopMetal1", 968.68, 975.0], ["TopMetal1", 1044.28, 975.0], ["TopMetal1", 1119.88, 975.0],
    ["TopMetal1", 1195.48, 975.0], ["TopMetal1", 1271.08, 975.0], ["TopMetal1", 1346.68, 975.0], ["TopMetal1", 1422.28, 975.0],
    ["TopMetal1", 1497.88, 975.0], ["TopMetal1", 1573.48, 975.0], ["TopMetal1", 1649.08, 975.0], ["TopMetal1", 1724.68, 975.0],
    ["TopMetal1", 1800.28, 975.0], ["TopMetal1", 1875.88, 975.0], ["TopMetal1", 1951.48, 975.0], ["TopMetal1", 2027.08, 975.0],
    ["TopMetal1", 2102.68, 975.0], ["TopMetal1", 2178.28, 975.0], ["TopMetal1", 61.48, 1075.0], ["TopMetal1", 137.08, 1075.0],
    ["TopMetal1", 212.68, 1075.0], ["TopMetal1", 288.28, 1075.0], ["TopMetal1", 363.88, 1075.0], ["TopMetal1", 439.48, 1075.0],
    ["TopMetal1", 515.08, 1075.0], ["TopMetal1", 590.68, 1075.0], ["TopMetal1", 666.28, 1075.0], ["TopMetal1", 741.88, 1075.0],
    ["TopMetal1", 817.48, 1075.0], ["TopMetal1", 893.08, 1075.0], ["TopMetal1", 968.68, 1075.0], ["TopMetal1", 1044.28, 1075.0],
    ["TopMetal1", 1119.88, 1075.0], ["TopMetal1", 1195.48, 1075.0], ["TopMetal1", 1271.08, 1075.0], ["TopMetal1", 1346.68, 1075.0],
    ["TopMetal1", 1422.28, 1075.0], ["TopMetal1", 1497.88, 1075.0], ["TopMetal1", 1573.48, 1075.0], ["TopMetal1", 1649.08, 1075.0],
    ["TopMetal1", 1724.68, 1075.0], ["TopMetal1", 1800.28, 1075.0], ["TopMetal1", 1875.88, 1075.0], ["TopMetal1", 1951.48, 1075.0],
    ["TopMetal1", 2027.08, 1075.0], ["TopMetal1", 2102.68, 1075.0], ["TopMetal1", 2178.28, 1075.0], ["TopMetal1", 61.48, 1175.0],
    ["TopMetal1", 137.08, 1175.0], ["TopMetal1", 212.68, 1175.0], ["TopMetal1", 288.28, 1175.0], ["TopMetal1", 363.88, 1175.0],
    ["TopMetal1", 439.48, 1175.0], ["TopMetal1", 515.08, 1175.0], ["TopMetal1", 590.68, 1175.0], ["TopMetal1", 666.28, 1175.0],
    ["TopMetal1", 741.88, 1175.0], ["TopMetal1", 817.48, 1175.0], ["TopMetal1", 893.08, 1175.0], ["TopMetal1", 968.68, 1175.0],
    ["TopMetal1", 1044.28, 1175.0], ["TopMetal1", 1119.88, 1175.0], ["TopMetal1", 1195.48, 1175.0], ["TopMetal1", 1271.08, 1175.0],
    ["TopMetal1", 1346.68, 1175.0], ["TopMetal1", 1422.28, 1175.0], ["TopMetal1", 1497.88, 1175.0], ["TopMetal1", 1573.48, 1175.0],
    ["TopMetal1", 1649.08, 1175.0], ["TopMetal1", 1724.68, 1175.0], ["TopMetal1", 1800.28, 1175.0], ["TopMetal1", 1875.88, 1175.0],
    ["TopMetal1", 1951.48, 1175.0], ["TopMetal1", 2027.08, 1175.0], ["TopMetal1", 2102.68, 1175.0], ["TopMetal1", 2178.28, 1175.0],
    ["TopMetal1", 61.48, 1275.0], ["TopMetal1", 137.08, 1275.0], ["TopMetal1", 212.68, 1275.0], ["TopMetal1", 288.28, 1275.0],
    ["TopMetal1", 363.88, 1275.0], ["TopMetal1", 439.48, 1275.0], ["TopMetal1", 515.08, 1275.0], ["TopMetal1", 590.68, 1275.0],
    ["TopMetal1", 666.28, 1275.0], ["TopMetal1", 741.88, 1275.0], ["TopMetal1", 817.48, 1275.0], ["TopMetal1", 893.08, 1275.0],
    ["TopMetal1", 968.68, 1275.0], ["TopMetal1", 1044.28, 1275.0], ["TopMetal1", 1119.88, 1275.0], ["TopMetal1", 1195.48, 1275.0],
    ["TopMetal1", 1271.08, 1275.0], ["TopMetal1", 1346.68, 1275.0], ["TopMetal1", 1422.28, 1275.0], ["TopMetal1", 1497.88, 1275.0],
    ["TopMetal1", 1573.48, 1275.0], ["TopMetal1", 1649.08, 1275.0], ["TopMetal1", 1724.68, 1275.0], ["TopMetal1", 1800.28, 1275.0],
    ["TopMetal1", 1875.88, 1275.0], ["TopMetal1", 1951.48, 1275.0], ["TopMetal1", 2027.08, 1275.0], ["TopMetal1", 2102.68, 1275.0],
    ["TopMetal1", 2178.28, 1275.0], ["TopMetal1", 61.48, 1375.0], ["TopMetal1", 137.08, 1375.0], ["TopMetal1", 212.68, 1375.0],
    ["TopMetal1", 288.28, 1375.0], ["TopMetal1", 363.88, 1375.0], ["TopMetal1", 439.48, 1375.0], ["TopMetal1", 515.08, 1375.0],
    ["TopMetal1", 590.68, 1375.0], ["TopMetal1", 666.28, 1375.0], ["TopMetal1", 741.88, 1375.0], ["TopMetal1", 817.48, 1375.0],
    ["TopMetal1", 893.08, 1375.0], ["TopMetal1", 968.68, 1375.0], ["TopMetal1", 1044.28, 1375.0], ["TopMetal1", 1119.88, 1375.0],
    ["TopMetal1", 1195.48, 1375.0], ["TopMetal1", 1271.08, 1375.0], ["TopMetal1", 1346.68, 1375.0], ["TopMetal1", 1422.28, 1375.0],
    ["TopMetal1", 1497.88, 1375.0], ["TopMetal1", 1573.48, 1375.0], ["TopMetal1", 1649.08, 1375.0], ["TopMetal1", 1724.68, 1375.0],
    ["TopMetal1", 1800.28, 1375.0], ["TopMetal1", 1875.88, 1375.0], ["TopMetal1", 1951.48, 1375.0], ["TopMetal1", 2027.08, 1375.0],
    ["TopMetal1", 2102.68, 1375.0], ["TopMetal1", 2178.28, 1375.0],
]
sources.VSS = [
    ["TopMetal1", 23.68, 25.0], ["TopMetal1", 99.28, 25.0], ["TopMetal1", 174.88, 25.0], ["TopMetal1", 250.48, 25.0],
    ["TopMetal1", 326.08, 25.0], ["TopMetal1", 401.68, 25.0], ["TopMetal1", 477.28, 25.0], ["TopMetal1", 552.88, 25.0],
    ["TopMetal1", 628.48, 25.0], ["TopMetal1", 704.08, 25.0], ["TopMetal1", 779.68, 25.0], ["TopMetal1", 855.28, 25.0],
    ["TopMetal1", 930.88, 25.0], ["TopMetal1", 1006.48, 25.0], ["TopMetal1", 1082.08, 25.0], ["TopMetal1", 1157.68, 25.0],
    ["TopMetal1", 1233.28, 25.0], ["TopMetal1", 1308.88, 25.0], ["TopMetal1", 1384.48, 25.0], ["TopMetal1", 1460.08, 25.0],
    ["TopMetal1", 1535.68, 25.0], ["TopMetal1", 1611.28, 25.0], ["TopMetal1", 1686.88, 25.0], ["TopMetal1", 1762.48, 25.0],
    ["TopMetal1", 1838.08, 25.0], ["TopMetal1", 1913.68, 25.0], ["TopMetal1", 1989.28, 25.0], ["TopMetal1", 2064.88, 25.0],
    ["TopMetal1", 2140.48, 25.0], ["TopMetal1", 2216.08, 25.0], ["TopMetal1", 23.68, 125.0], ["TopMetal1", 99.28, 125.0],
    ["TopMetal1", 174.88, 125.0], ["TopMetal1", 250.48, 125.0], ["TopMetal1", 326.08, 125.0], ["TopMetal1", 401.68, 125.0],
    ["TopMetal1", 477.28, 125.0], ["TopMetal1", 552.88, 125.0], ["TopMetal1", 628.48, 125.0], ["TopMetal1", 704.08, 125.0],
    ["TopMetal1", 779.68, 125.0], ["TopMetal1", 855.28, 125.0], ["TopMetal1", 930.88, 125.0], ["TopMetal1", 1006.48, 125.0],
    ["TopMetal1", 1082.08, 125.0], ["TopMetal1", 1157.68, 125.0], ["TopMetal1", 1233.28, 125.0], ["TopMetal1", 1308.88, 125.0],
    ["TopMetal1", 1384.48, 125.0], ["TopMetal1", 1460.08, 125.0], ["TopMetal1", 1535.68, 125.0], ["TopMetal1", 1611.28, 125.0],
    ["TopMetal1", 1686.88, 125.0], ["TopMetal1", 1762.48, 125.0], ["TopMetal1", 1838.08, 125.0], ["TopMetal1", 1913.68, 125.0],
    ["TopMetal1", 1989.28, 125.0], ["TopMetal1", 2064.88, 125.0], ["TopMetal1", 2140.48, 125.0], ["TopMetal1", 2216.08, 125.0],
    ["TopMetal1", 23.68, 225.0], ["TopMetal1", 99.28, 225.0], ["TopMetal1", 174.88, 225.0], ["TopMetal1", 250.48, 225.0],
    ["TopMetal1", 326.08, 225.0], ["TopMetal1", 401.68, 225.0], ["TopMetal1", 477.28, 225.0], ["TopMetal1", 552.88, 225.0],
    ["TopMetal1", 628.48, 225.0], ["TopMetal1", 704.08, 225.0], ["TopMetal1", 779.68, 225.0], ["TopMetal1", 855.28, 225.0],
    ["TopMetal1", 930.88, 225.0], ["TopMetal1", 1006.48, 225.0], ["TopMetal1", 1082.08, 225.0], ["TopMetal1", 1157.68, 225.0],
    ["TopMetal1", 1233.28, 225.0], ["TopMetal1", 1308.88, 225.0], ["TopMetal1", 1384.48, 225.0], ["TopMetal1", 1460.08, 225.0],
    ["TopMetal1", 1535.68, 225.0], ["TopMetal1", 1611.28, 225.0], ["TopMetal1", 1686.88, 225.0], ["TopMetal1", 1762.48, 225.0],
    ["TopMetal1", 1838.08, 225.0], ["TopMetal1", 1913.68, 225.0], ["TopMetal1", 1989.28, 225.0], ["TopMetal1", 2064.88, 225.0],
    ["TopMetal1", 2140.48, 225.0], ["TopMetal1", 2216.08, 225.0], ["TopMetal1", 23.68, 325.0], ["TopMetal1", 99.28, 325.0],
    ["TopMetal1", 174.88, 325.0], ["TopMetal1", 250.48, 325.0], ["TopMetal1", 326.08, 325.0], ["TopMetal1", 401.68, 325.0],
    ["TopMetal1", 477.28, 325.0], ["TopMetal1", 552.88, 325.0], ["TopMetal1", 628.48, 325.0], ["TopMetal1", 704.08, 325.0],
    ["TopMetal1", 779.68, 325.0], ["TopMetal1", 855.28, 325.0], ["TopMetal1", 930.88, 325.0], ["TopMetal1", 1006.48, 325.0],
    ["TopMetal1", 1082.08, 325.0], ["TopMetal1", 1157.68, 325.0], ["TopMetal1", 1233.28, 325.0], ["TopMetal1", 1308.88, 325.0],
    ["TopMetal1", 1384.48, 325.0], ["TopMetal1", 1460.08, 325.0], ["TopMetal1", 1535.68, 325.0], ["TopMetal1", 1611.28, 325.0],
    ["TopMetal1", 1686.88, 325.0], ["TopMetal1", 1762.48, 325.0], ["TopMetal1", 1838.08, 325.0], ["TopMetal1", 1913.68, 325.0],
    ["TopMetal1", 1989.28, 325.0], ["TopMetal1", 2064.88, 325.0], ["TopMetal1", 2140.48, 325.0], ["TopMetal1", 2216.08, 325.0],
    ["TopMetal1", 23.68, 425.0], ["TopMetal1", 99.28, 425.0], ["TopMetal1", 174.88, 425.0], ["TopMetal1", 250.48, 425.0],
    ["TopMetal1", 326.08, 425.0], ["TopMetal1", 401.68, 425.0], ["TopMetal1", 477.28, 425.0], ["TopMetal1", 552.88, 425.0],
    ["TopMetal1", 628.48, 425.0], ["TopMetal1", 704.08, 425.0], ["TopMetal1", 779.68, 425.0], ["TopMetal1", 855.28, 425.0],
    ["TopMetal1", 930.88, 425.0], ["TopMetal1", 1006.48, 425.0], ["TopMetal1", 1082.08, 425.0], ["TopMetal1", 1157.68, 425.0],
    ["TopMetal1", 1233.28, 425.0], ["TopMetal1", 1308.88, 425.0], ["TopMetal1", 1384.48, 425.0], ["TopMetal1", 1460.08, 425.0],
    ["TopMetal1", 1535.68, 425.0], ["TopMetal1", 1611.28, 425.0], ["TopMetal1", 1686.88, 425.0], ["TopMetal1", 1762.48, 425.0],
    ["TopMetal1", 1838.08, 425.0], ["TopMetal1", 1913.68, 425.0], ["TopMetal1", 1989.28, 425.0], ["TopMetal1", 2064.88, 425.0],
    ["TopMetal1", 2140.48, 425.0], ["TopMetal1", 2216.08, 425.0], ["TopMetal1", 23.68, 525.0], ["TopMetal1", 99.28, 525.0],
    ["TopMetal1", 174.88, 525.0], ["TopMetal1", 250.48, 525.0], ["TopMetal1", 326.08, 525.0], ["TopMetal1", 401.68, 525.0],
    ["TopMetal1", 477.28, 525.0], ["TopMetal1", 552.88, 525.0], ["TopMetal1", 628.48, 525.0], ["TopMetal1", 704.08, 525.0],
    ["TopMetal1", 779.68, 525.0], ["TopMetal1", 855.28, 525.0], ["TopMetal1", 930.88, 525.0], ["TopMetal1", 1006.48, 525.0],
    ["TopMetal1", 1082.08, 525.0], ["TopMetal1", 1157.68, 525.0], ["TopMetal1", 1233.28, 525.0], ["TopMetal1", 1308.88, 525.0],
    ["TopMetal1", 1384.48, 525.0], ["TopMetal1", 1460.08, 525.0], ["TopMetal1", 1535.68, 525.0], ["TopMetal1", 1611.28, 525.0],
    ["TopMetal1", 1686.88, 525.0], ["TopMetal1", 1762.48, 525.0], ["TopMetal1", 1838.08, 525.0], ["TopMetal1", 1913.68, 525.0],
    ["TopMetal1", 1989.28, 525.0], ["TopMetal1", 2064.88, 525.0], ["TopMetal1", 2140.48, 525.0], ["TopMetal1", 2216.08, 525.0],
    ["TopMetal1", 23.68, 625.0], ["TopMetal1", 99.28, 625.0], ["TopMetal1", 174.88, 625.0], ["TopMetal1", 250.48, 625.0],
    ["TopMetal1", 326.08, 625.0], ["TopMetal1", 401.68, 625.0], ["TopMetal1", 477.28, 625.0], ["TopMetal1", 552.88, 625.0],
    ["TopMetal1", 628.48, 625.0], ["TopMetal1", 704.08, 625.0], ["TopMetal1", 779.68, 625.0], ["TopMetal1", 855.28, 625.0],
    ["TopMetal1", 930.88, 625.0], ["TopMetal1", 1006.48, 625.0], ["TopMetal1", 1082.08, 625.0], ["TopMetal1", 1157.68, 625.0],
    ["TopMetal1", 1233.28, 625.0], ["TopMetal1", 1308.88, 625.0], ["TopMetal1", 1384.48, 625.0], ["TopMetal1", 1460.08, 625.0],
    ["TopMetal1", 1535.68, 625.0], ["TopMetal1", 1611.28, 625.0], ["TopMetal1", 1686.88, 625.0], ["TopMetal1", 1762.48, 625.0],
    ["TopMetal1", 1838.08, 625.0], ["TopMetal1", 1913.68, 625.0], ["TopMetal1", 1989.28, 625.0], ["TopMetal1", 2064.88, 625.0],
    ["TopMetal1", 2140.48, 625.0], ["TopMetal1", 2216.08, 625.0], ["TopMetal1", 23.68, 725.0], ["TopMetal1", 99.28, 725.0],
    ["TopMetal1", 174.88, 725.0], ["TopMetal1", 250.48, 725.0], ["TopMetal1", 326.08, 725.0], ["TopMetal1", 401.68, 725.0],
    ["TopMetal1", 477.28, 725.0], ["TopMetal1", 552.88, 725.0], ["TopMetal1", 628.48, 725.0], ["TopMetal1", 704.08, 725.0],
    ["TopMetal1", 779.68, 725.0], ["TopMetal1", 855.28, 725.0], ["TopMetal1", 930.88, 725.0], ["TopMetal1", 1006.48, 725.0],
    ["TopMetal1", 1082.08, 725.0], ["TopMetal1", 1157.68, 725.0], ["TopMetal1", 1233.28, 725.0], ["TopMetal1", 1308.88, 725.0],
    ["TopMetal1", 1384.48, 725.0], ["TopMetal1", 1460.08, 725.0], ["TopMetal1", 1535.68, 725.0], ["TopMetal1", 1611.28, 725.0],
    ["TopMetal1", 1686.88, 725.0], ["TopMetal1", 1762.48, 725.0], ["TopMetal1", 1838.08, 725.0], ["TopMetal1", 1913.68, 725.0],
    ["TopMetal1", 1989.28, 725.0], ["TopMetal1", 2064.88, 725.0], ["TopMetal1", 2140.48, 725.0], ["TopMetal1", 2216.08, 725.0],
    ["TopMetal1", 23.68, 825.0], ["TopMetal1", 99.28, 825.0], ["TopMetal1", 174.88, 825.0], ["TopMetal1", 250.48, 825.0],
    ["TopMetal1", 326.08, 825.0], ["TopMetal1", 401.68, 825.0], ["TopMetal1", 477.28, 825.0], ["TopMetal1", 552.88, 825.0],
    ["TopMetal1", 628.48, 825.0], ["TopMetal1", 704.08, 825.0], ["TopMetal1", 779.68, 825.0], ["TopMetal1", 855.28, 825.0],
    ["TopMetal1", 930.88, 825.0], ["TopMetal1", 1006.48, 825.0], ["TopMetal1", 1082.08, 825.0], ["TopMetal1", 1157.68, 825.0],
    ["TopMetal1", 1233.28, 825.0], ["TopMetal1", 1308.88, 825.0], ["TopMetal1", 1384.48, 825.0], ["TopMetal1", 1460.08, 825.0],
    ["TopMetal1", 1535.68, 825.0], ["TopMetal1", 1611.28, 825.0], ["TopMetal1", 1686.88, 825.0], ["TopMetal1", 1762.48, 825.0],
    ["TopMetal1", 1838.08, 825.0], ["TopMetal1", 1913.68, 825.0], ["TopMetal1", 1989.28, 825.0], ["TopMetal1", 2064.88, 825.0],
    ["TopMetal1", 2140.48, 825.0], ["TopMetal1", 2216.08, 825.0], ["TopMetal1", 23.68, 925.0], ["TopMetal1", 99.28, 925.0],
    ["TopMetal1", 174.88, 925.0], ["TopMetal1", 250.48, 925.0], ["TopMetal1", 326.08, 925.0], ["TopMetal1", 401.68, 925.0],
    ["TopMetal1", 477.28, 925.0], ["TopMetal1", 552.88, 925.0], ["TopMetal1", 628.48, 925.0], ["TopMetal1", 704.08, 925.0],
    ["TopMetal1", 779.68, 925.0], ["TopMetal1", 855.28, 925.0], ["TopMetal1", 930.88, 925.0], ["TopMetal1", 1006.48, 925.0],
    ["TopMetal1", 1082.08, 925.0], ["TopMetal1", 1157.68, 925.0], ["TopMetal1", 1233.28, 925.0], ["TopMetal1", 1308.88, 925.0],
    ["TopMetal1", 1384.48, 925.0], ["TopMetal1", 1460.08, 925.0], ["TopMetal1", 1535.68, 925.0], ["TopMetal1", 1611.28, 925.0],
    ["TopMetal1", 1686.88, 925.0], ["TopMetal1", 1762.48, 925.0], ["TopMetal1", 1838.08, 925.0], ["TopMetal1", 1913.68, 925.0],
    ["TopMetal1", 1989.28, 925.0], ["TopMetal1", 2064.88, 925.0], ["TopMetal1", 2140.48, 925.0], ["TopMetal1", 2216.08, 925.0],
    ["TopMetal1", 23.68, 1025.0], ["TopMetal1", 99.28, 1025.0], ["TopMetal1", 174.88, 1025.0], ["TopMetal1", 250.48, 1025.0],
    ["TopMetal1", 326.08, 1025.0], ["TopMetal1", 401.68, 1025.0], ["TopMetal1", 477.28, 1025.0], ["TopMetal1", 552.88, 1025.0],
    ["TopMetal1", 628.48, 1025.0], ["TopMetal1", 704.08, 1025.0], ["TopMetal1", 779.68, 1025.0], ["TopMetal1", 855.28, 1025.0],
    ["TopMetal1", 930.88, 1025.0], ["TopMetal1", 1006.48, 1025.0], ["TopMetal1", 1082.08, 1025.0], ["TopMetal1", 1157.68, 1025.0],
    ["TopMetal1", 1233.28, 1025.0], ["TopMetal1", 1308.88, 1025.0], ["TopMetal1", 1384.48, 1025.0], ["TopMetal1", 1460.08, 1025.0],
    ["TopMetal1", 1535.68, 1025.0], ["TopMetal1", 1611.28, 1025.0], ["TopMetal1", 1686.88, 1025.0], ["TopMetal1", 1762.48, 1025.0],
    ["TopMetal1", 1838.08, 1025.0], ["TopMetal1", 1913.68, 1025.0], ["TopMetal1", 1989.28, 1025.0], ["TopMetal1", 2064.88, 1025.0],
    ["TopMetal1", 2140.48, 1025.0], ["TopMetal1", 2216.08, 1025.0], ["TopMetal1", 23.68, 1125.0], ["TopMetal1", 99.28, 1125.0],
    ["TopMetal1", 174.88, 1125.0], ["TopMetal1", 250.48, 1125.0], ["TopMetal1", 326.08, 1125.0], ["TopMetal1", 401.68, 1125.0],
    ["TopMetal1", 477.28, 1125.0], ["TopMetal1", 552.88, 1125.0], ["TopMetal1", 628.48, 1125.0], ["TopMetal1", 704.08, 1125.0],
    ["TopMetal1", 779.68, 1125.0], ["TopMetal1", 855.28, 1125.0], ["TopMetal1", 930.88, 1125.0], ["TopMetal1", 1006.48, 1125.0],
    ["TopMetal1", 1082.08, 1125.0], ["TopMetal1", 1157.68, 1125.0], ["TopMetal1", 1233.28, 1125.0], ["TopMetal1", 1308.88, 1125.0],
    ["TopMetal1", 1384.48, 1125.0], ["TopMetal1", 1460.08, 1125.0], ["TopMetal1", 1535.68, 1125.0], ["TopMetal1", 1611.28, 1125.0],
    ["TopMetal1", 1686.88, 1125.0], ["TopMetal1", 1762.48, 1125.0], ["TopMetal1", 1838.08, 1125.0], ["TopMetal1", 1913.68, 1125.0],
    ["TopMetal1", 1989.28, 1125.0], ["TopMetal1", 2064.88, 1125.0], ["TopMetal1", 2140.48, 1125.0], ["TopMetal1", 2216.08, 1125.0],
    ["TopMetal1", 23.68, 1225.0], ["TopMetal1", 99.28, 1225.0], ["TopMetal1", 174.88, 1225.0], ["TopMetal1", 250.48, 1225.0],
    ["TopMetal1", 326.08, 1225.0], ["TopMetal1", 401.68, 1225.0], ["TopMetal1", 477.28, 1225.0], ["TopMetal1", 552.88, 1225.0],
    ["TopMetal1", 628.48, 1225.0], ["TopMetal1", 704.08, 1225.0], ["TopMetal1", 779.68, 1225.0], ["TopMetal1", 855.28, 1225.0],
    ["TopMetal1", 930.88, 1225.0], ["TopMetal1", 1006.48, 1225.0], ["TopMetal1", 1082.08, 1225.0], ["TopMetal1", 1157.68, 1225.0],
    ["TopMetal1", 1233.28, 1225.0], ["TopMetal1", 1308.88, 1225.0], ["TopMetal1", 1384.48, 1225.0], ["TopMetal1", 1460.08, 1225.0],
    ["TopMetal1", 1535.68, 1225.0], ["TopMetal1", 1611.28, 1225.0], ["TopMetal1", 1686.88, 1225.0], ["TopMetal1", 1762.48, 1225.0],
    ["TopMetal1", 1838.08, 1225.0], ["TopMetal1", 1913.68, 1225.0], ["TopMetal1", 1989.28, 1225.0], ["TopMetal1", 2064.88, 1225.0],
    ["TopMetal1", 2140.48, 1225.0], ["TopMetal1", 2216.08, 1225.0], ["TopMetal1", 23.68, 1325.0], ["TopMetal1", 99.28, 1325.0],
    ["TopMetal1", 174.88, 1325.0], ["TopMetal1", 250.48, 1325.0], ["TopMetal1", 326.08, 1325.0], ["TopMetal1", 401.68, 1325.0],
    ["TopMetal1", 477.28, 1325.0], ["TopMetal1", 552.88, 1325.0], ["TopMetal1", 628.48, 1325.0], ["TopMetal1", 704.08, 1325.0],
    ["TopMetal1", 779.68, 1325.0], ["TopMetal1", 855.28, 1325.0], ["TopMetal1", 930.88, 1325.0], ["TopMetal1", 1006.48, 1325.0],
    ["TopMetal1", 1082.08, 1325.0], ["TopMetal1", 1157.68, 1325.0], ["TopMetal1", 1233.28, 1325.0], ["TopMetal1", 1308.88, 1325.0],
    ["TopMetal1", 1384.48, 1325.0], ["TopMetal1", 1460.08, 1325.0], ["TopMetal1", 1535.68, 1325.0], ["TopMetal1", 1611.28, 1325.0],
    ["TopMetal1", 1686.88, 1325.0], ["TopMetal1", 1762.48, 1325.0], ["TopMetal1", 1838.08, 1325.0], ["TopMetal1", 1913.68, 1325.0],
    ["TopMetal1", 1989.28, 1325.0], ["TopMetal1", 2064.88, 1325.0], ["TopMetal1", 2140.48, 1325.0], ["TopMetal1", 2216.08, 1325.0],
]

# Size of the ECO, against the new logic that the cut asks for: 761 cells of the patched netlist and 224 buffers that
# keep them off the nets of base cells (make eco prints both). The repair may add as many cells again, buffers and
# sized copies on the new wires, the swept old logic is no larger than the new, no cell of the base layout moves or
# changes size, and the rerouted nets are at most two for each cell that may be added, with the neighbours that the
# router moves.
[[goal]]
figure = "cells_added"
max = 1970

[[goal]]
figure = "cells_removed"
max = 761

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3940

# Hand-off views of the ECO, which make signoff builds before the run. The LEF abstract is release 1.2's committed
# one, since the ECO changes no pin, shape or blockage; the Liberty views are the ECO's own.
[[rebuilt]]
committed = "views/bbrx.lef"
built = "build/eco/views/bbrx.lef"

[[rebuilt]]
committed = "views/eco/bbrx_slow.lib"
built = "build/eco/views/bbrx_slow.lib"

[[rebuilt]]
committed = "views/eco/bbrx_fast.lib"
built = "build/eco/views/bbrx_fast.lib"
