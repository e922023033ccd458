# ============================================================================
# geo_assembler.toml : sign-off configuration of geo_assembler
# ============================================================================
include  = "signoff/geo_assembler.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/base/results/asap7/geo_assembler/base/1_2_yosys.v"
odb   = "build/flow/base/results/asap7/geo_assembler/base/6_final.odb"
gds   = "build/flow/base/results/asap7/geo_assembler/base/6_final.gds"

# ---- macros ----------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "full"
sdc  = ["constraints/full.sdc"]

[[mode]]
name = "reduced"
sdc  = ["constraints/reduced.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- power -----------------------------------------------------------------
[power]
workload = "test=workload_full"

# ---- scan ------------------------------------------------------------------
# The flow swaps the flops for scan flops and stitches the chains
# (flow/scan.tcl). The RTL has the scan ports, with scan_out tied low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout, so scan_in is read and scan_out driven only there"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the APB flops to the core flops"
