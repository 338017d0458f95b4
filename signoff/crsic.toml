# ============================================================================
# crsic.toml
# Sign-off configuration of the CRS interference canceller
# ============================================================================

include = "signoff/crsic.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/crsic/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/crsic/base/6_final.odb"
gds   = "build/flow/results/asap7/crsic/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/crsic.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/crsic_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"
