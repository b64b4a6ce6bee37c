# ----------------------------------------------------------------------------
# digenite_dop_m1.toml  Sign-off configuration, metal revision 1 of the base
# ----------------------------------------------------------------------------

include = "signoff/digenite_dop_m1.limits.toml"
design  = "design_m1.json"
patience = 3

# ============================================================================
# Files
# ============================================================================

[files]
synth = "build/digenite_dop_m1/synth/synth.v"
def   = "build/digenite_dop_m1/final/final.def"
gds   = "build/digenite_dop_m1/final/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/digenite_dop_func.sdc", "constraints/digenite_dop_design_rules.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/digenite_dop_shift.sdc", "constraints/digenite_dop_design_rules.sdc"]
