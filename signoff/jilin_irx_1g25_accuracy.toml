# Jilin-IRX release 2.3: release 2.2 with the SCO slope from the whole preamble run and a
# smaller LMS step at reset, under the level's limits. It records its own rows beside the
# other releases'. The [frozen] table starts from release 2.1's final layout and keeps what
# the chip sees of the block.
include = "signoff/jilin_irx_1g25.limits.toml"
design = "accuracy/jilin_irx_1g25_accuracy.json"

# The layout under judgement; -D layout=build/accuracy/flow/jilin_irx_placed judges the placement
[vars]
layout = "build/accuracy/flow/jilin_irx_final"

[files]
synth = "build/accuracy/synth/jilin_irx.v"
def = "$layout.def"
gds = "$layout.gds"

[frozen]
start = "build/recovery/flow/jilin_irx_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is a new layout of the speed grade that must drop into release 2.1's place in the chip floorplan"

# Power at TT on the workload: release 2.0's 105.947 mW and the spare flops' own clock
# power (doc/specification.rst, Release 2.1)
[[goal]]
figure = "power_mw"
max = 106.25

# Leakage at TT, a quarter of release 2.0's standard-cell share below its 1.4115 mW, with
# the SRAM views' 1.289 mW unchanged
[[goal]]
figure = "leakage_power_mw"
max = 1.381

# 1,024-QAM points of the accuracy case decided otherwise, recorded with no bound: at 40 ppm
# the receiver's own error can decide points near the top of the band otherwise, and the
# level's limit on the case's phase error judges the tracker (doc/specification.rst, SCO tracker)
[[goal]]
figure = "bench_max_sco_wrong_points"

# Modes: one SDC, the mode chosen by SIGNOFF_MODE
# The constraints take the compute period of the level from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/jilin_irx_1g25.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/jilin_irx_1g25.sdc"]
vars = { CLK_PERIOD_PS = "800" }

# Port limits beside the specification's: the compute reset, the clock drivers, and every
# port in scan shift

# rst_n is registered beside its pin, and the reset controller keeps release 1.0's 470 ps
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# In shift the functional ports keep their budgets and the tester gets 30% of the 10 ns
# period on the scan ports, so these bounds hold for every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports in func, where scan_en holds the chains still; the tester's budget is that of shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.28]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.28]
load_ff = 5

# SRAM macros of the kit, simulated with the testbench's models, which also check that
# no macro is enabled in compute reset
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Register bridge between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_compute.ack", "u_bridge_compute.compute_reset", "u_bridge_fabric.req", "u_bridge_fabric.seen", "u_bridge_fabric.fabric_reset"]
reason = "four-phase request and acknowledge, each domain's reset flag and its answer, through two-flop synchronizers; the fabric's flag stays up from its reset until the compute side acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_compute.ack_rdata"]
to = ["u_bridge_fabric.rdata"]
reason = "read data is held stable from before the acknowledge rises until the request falls, and is captured after the synchronized acknowledge, which after a fabric reset belongs only to a request sent once the flag handshake has ended"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.req_write", "u_bridge_fabric.req_wdata", "u_bridge_fabric.req_addr"]
to = ["u_bridge_compute.reg_write", "u_bridge_compute.reg_wdata", "u_bridge_compute.reg_addr"]
reason = "address, write data and direction are held stable while the request is high, and are captured after the synchronized request"

# Bus inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only HTRANS[1] tells NONSEQ and SEQ from IDLE and BUSY, and the slave treats SEQ like NONSEQ"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 28"

# Supply feed points: the chip's bumps stand 50 um apart with VDD and VSS alternating, and
# each bump's 16 um pad feeds the M8 straps of its net that lie under it. Bumps over the
# notch belong to the AFE controller.
[power]
sources.VDD = [["M8", 25.0, 120.08], ["M8", 25.0, 126.08], ["M8", 25.0, 132.08],
  ["M8", 25.0, 222.08], ["M8", 25.0, 228.08], ["M8", 75.0, 168.08], ["M8", 75.0, 174.08],
  ["M8", 75.0, 180.08], ["M8", 125.0, 18.08], ["M8", 125.0, 24.08], ["M8", 125.0, 30.08],
  ["M8", 125.0, 120.08], ["M8", 125.0, 126.08], ["M8", 125.0, 132.08], ["M8", 125.0, 222.08],
  ["M8", 125.0, 228.08], ["M8", 175.0, 72.08], ["M8", 175.0, 78.08], ["M8", 175.0, 168.08],
  ["M8", 175.0, 174.08], ["M8", 175.0, 180.08], ["M8", 225.0, 18.08], ["M8", 225.0, 24.08],
  ["M8", 225.0, 30.08], ["M8", 225.0, 120.08], ["M8", 225.0, 126.08], ["M8", 225.0, 132.08],
  ["M8", 225.0, 222.08], ["M8", 225.0, 228.08]]
sources.VSS = [["M8", 25.0, 171.08], ["M8", 25.0, 177.08], ["M8", 75.0, 117.08],
  ["M8", 75.0, 123.08], ["M8", 75.0, 129.08], ["M8", 75.0, 219.08], ["M8", 75.0, 225.08],
  ["M8", 75.0, 231.08], ["M8", 125.0, 69.08], ["M8", 125.0, 75.08], ["M8", 125.0, 81.08],
  ["M8", 125.0, 171.08], ["M8", 125.0, 177.08], ["M8", 175.0, 21.08], ["M8", 175.0, 27.08],
  ["M8", 175.0, 117.08], ["M8", 175.0, 123.08], ["M8", 175.0, 129.08], ["M8", 175.0, 219.08],
  ["M8", 175.0, 225.08], ["M8", 175.0, 231.08], ["M8", 225.0, 69.08], ["M8", 225.0, 75.08],
  ["M8", 225.0, 81.08], ["M8", 225.0, 171.08], ["M8", 225.0, 177.08]]
