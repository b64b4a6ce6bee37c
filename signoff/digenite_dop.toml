# ----------------------------------------------------------------------------
# digenite_dop.toml  Sign-off configuration, base revision at 7.8 ns
# ----------------------------------------------------------------------------

include = "signoff/digenite_dop.limits.toml"
design  = "design.json"
patience = 3

# ============================================================================
# Files
# ============================================================================

[files]
synth = "build/digenite_dop/synth/synth.v"
def   = "build/digenite_dop/final/final.def"
gds   = "build/digenite_dop/final/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/digenite_dop_func.sdc"]
vars = { CLK_PERIOD = "7.8" }

[[mode]]
name = "shift"
sdc  = ["constraints/digenite_dop_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

# Scan flops, chain order and the scan_out gates are added by the layout flow.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
