# ============================================================================
# rtm.toml : sign-off configuration of the rtm block
# ============================================================================

include = "signoff/rtm.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/rtm/1_synth.v"
odb   = "build/rtm/6_final.odb"
gds   = "build/rtm/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/rtm.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/rtm.sdc"]
vars = { MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros: own behavioural models, since the platform's do not match the LEF
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets in shift mode, the same shares as in the functional mode
# ----------------------------------------------------------------------------
[[timing.port]]
name       = "trc_*"
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = "trp_*"
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = "l2_*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "fab_*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "apb_*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
