# ============================================================================
# skipper_rsu.toml  --  sign-off configuration of the block
# ============================================================================

include = "signoff/skipper_rsu.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/skipper_rsu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skipper_rsu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted test logic
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
