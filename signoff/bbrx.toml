# Sign-off of the flat bbrx block
include = "signoff/bbrx.limits.toml"
design = "design.json"

# Build folder of the layout: -D build=build/NAME judges a trial layout
[vars]
build = "build/flow"

# The routed DEF and its merged GDS
[files]
synth = "$build/synth/bbrx.v"
def = "$build/results/route_eco.def"
gds = "$build/results/final.gds"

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

# Hand-off views, committed from make views, which make signoff builds before the run
[[rebuilt]]
committed = "views/bbrx.lef"
built = "build/views/bbrx.lef"

[[rebuilt]]
committed = "views/bbrx_slow.lib"
built = "build/views/bbrx_slow.lib"

[[rebuilt]]
committed = "views/bbrx_fast.lib"
built = "build/views/bbrx_fast.lib"
