# -----------------------------------------------------------------------------
# kvq_packer.toml  Sign-off configuration of the packer partition
# -----------------------------------------------------------------------------
include = "signoff/kvq_packer.limits.toml"
design  = "designs/kvq_packer.json"

[files]
synth = "build/kvq_packer/results/1_2_yosys.v"
odb   = "build/kvq_packer/results/6_final.odb"
gds   = "build/kvq_packer/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/kvq_packer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/kvq_packer_shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after floorplan; the RTL ties scan_out low"
