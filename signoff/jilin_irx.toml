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
