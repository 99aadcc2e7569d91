# -----------------------------------------------------------------------------
# jamuna_kvq.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------
include  = "signoff/jamuna_kvq.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/jamuna_kvq/results/asap7/jamuna_kvq/base/1_2_yosys.v"
odb   = "build/jamuna_kvq/results/asap7/jamuna_kvq/base/6_final.odb"
gds   = "build/jamuna_kvq/results/asap7/jamuna_kvq/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/sdc/jamuna_kvq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/jamuna_kvq_shift.sdc"]

# Hardened partitions
[[macro]]
name = "kvq_lane"
lef  = "build/kvq_lane/results/asap7/kvq_lane/base/kvq_lane.lef"
gds  = "build/kvq_lane/results/asap7/kvq_lane/base/6_final.gds"
lib.slow    = "build/kvq_lane/results/asap7/kvq_lane/base/kvq_lane_slow.lib"
lib.fast    = "build/kvq_lane/results/asap7/kvq_lane/base/kvq_lane_fast.lib"
lib.typical = "build/kvq_lane/results/asap7/kvq_lane/base/kvq_lane_typ.lib"

[[macro]]
name = "kvq_packer"
lef  = "build/kvq_packer/results/asap7/kvq_packer/base/kvq_packer.lef"
gds  = "build/kvq_packer/results/asap7/kvq_packer/base/6_final.gds"
lib.slow    = "build/kvq_packer/results/asap7/kvq_packer/base/kvq_packer_slow.lib"
lib.fast    = "build/kvq_packer/results/asap7/kvq_packer/base/kvq_packer_fast.lib"
lib.typical = "build/kvq_packer/results/asap7/kvq_packer/base/kvq_packer_typ.lib"

# Memories inside the partitions
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after floorplan; the RTL ties scan_out low"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and address bits 1:0 are ignored (Jamuna-KVQ interface, section 7.1)"
