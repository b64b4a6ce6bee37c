# ----------------------------------------------------------------------------
# compact_m1_whole_run.toml  Compact metal revision's power over the whole workload
# ----------------------------------------------------------------------------

# Only the power check is run with this file (--only power). The level's own
# configuration averages over the traffic window, which its locked limits
# set, so the whole-run figure that the integration notes give comes from
# here: the B stepping's limits, which name no window, on the level's layout.
include = "signoff/digenite_dop_eco_m1.limits.toml"
design  = "design_compact_m1.json"
name    = "digenite_dop_compact_m1_whole_run"

# ============================================================================
# Files
# ============================================================================

[files]
synth = "build/digenite_dop_compact_m1/synth/synth.v"
def   = "build/digenite_dop_compact_m1/final/final.def"
gds   = "build/digenite_dop_compact_m1/final/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/digenite_dop_func.sdc", "constraints/digenite_dop_design_rules.sdc"]
vars = { CLK_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/digenite_dop_shift.sdc", "constraints/digenite_dop_design_rules.sdc"]

# ============================================================================
# Power
# ============================================================================

[power]
workload = "+test=workload +period_ns=7.5"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
