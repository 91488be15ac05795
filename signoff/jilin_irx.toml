# Jilin-IRX sign-off configuration: what follows the implementation
include = "signoff/jilin_irx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/jilin_irx.v"
def = "build/flow/jilin_irx_final.def"
gds = "build/flow/jilin_irx_final.gds"

# Modes: one SDC, the mode chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/jilin_irx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jilin_irx.sdc"]

# Port limits beside the specification's: the compute reset, the clock drivers, and every
# port in scan shift

# rst_n is registered beside its pin, so the reset controller gets half the period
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

# SRAM macros of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
