# Sign-off of the flat two-channel derivative bbrx_2ch
include = "signoff/bbrx_2ch.limits.toml"
name = "bbrx_2ch"
design = "build/2ch/design.json"

# The derivative sits at the edge of what the command fits on this machine, so every tool gets three times its time-out
patience = 3

# Build folder of the derivative
[vars]
build = "build/2ch"

# The routed DEF and its merged GDS
[files]
synth = "$build/synth/bbrx_2ch.v"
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


# Outline from the derivative's first synthesis: 1.6:1, 62% starting utilization of its cells with scan flops
# (3,158,177 um2) and the eight macros (660,061 um2), 3167.04 x 1980.72 um (specification, Floorplan and clocking plan);
# the die may not grow, nor shrink by more than half a percent
[[goal]]
figure = "die_area_um2"
min = 6241600
max = 6274000
