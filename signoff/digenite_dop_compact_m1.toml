# ----------------------------------------------------------------------------
# digenite_dop_compact_m1.toml  Sign-off configuration, metal revision 1 of the compact derivative
# ----------------------------------------------------------------------------

include = "signoff/digenite_dop_compact_m1.limits.toml"
design  = "$design_file"
patience = 3

# The level's build folder and design file
[vars]
level       = "digenite_dop_compact_m1"
design_file = "design_compact_m1.json"

# ============================================================================
# Files
# ============================================================================

# The patched RTL's netlist, synthesized as the compact derivative's is, and
# the layout of the patch stage
[files]
synth = "build/$level/synth/synth.v"
def   = "build/$level/final/final.def"
gds   = "build/$level/final/final.gds"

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
# Frozen from the compact derivative
# ============================================================================

# The start is the compact derivative's final layout, rebuilt by make. The
# patch stage only rewires spare cells and routes the nets that it touched,
# so the base layers keep every cell in its place.
[frozen]
start  = "build/digenite_dop_compact/final/final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
except = []
reason = "metal revision 1 of the compact derivative changes the metal layers alone, on spare cells of the compact derivative's layout"

# ============================================================================
# Power
# ============================================================================

# The workload runs clk at the revision's period, ahead of the bench's
# default. The traffic window, from the bench's traffic_start_ns to its
# traffic_end_ns figure, is the specification's and comes with the limits.
[power]
workload = "test=workload +period_ns=7.5"

# ============================================================================
# Design rules
# ============================================================================

# The specification's transition limit on data, scan and reset nets, which
# both modes' constraints set
[timing]
max_slew_ns = 1.0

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

# ============================================================================
# Spare cells
# ============================================================================

# The spare groups (instances spare_*) need no entry here. The spares that the
# patch takes into use are compared as the patched netlist's registers and
# gates, and every other spare input stays tied with its output open.

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl_port.req_level", "u_ctrl_regs.ack_level"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_main_reset.stage1", "u_main_reset.stage2"]
modes  = ["func"]
reason = "main reset asserts asynchronously and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["c_rst_n"]
to     = ["u_ctrl_reset.stage1", "u_ctrl_reset.stage2"]
modes  = ["func"]
reason = "control reset asserts asynchronously and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_ctrl_reset.stage2", "u_main_reset.stage2"]
modes  = ["func"]
reason = "each synchronized reset enters the other domain through a synchronizer of its own and clears only its handshake state"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl_port.held_we", "u_ctrl_port.held_addr", "u_ctrl_port.held_wdata"]
reason = "request words held from before req_level rises until the acknowledge, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl_regs.held_rdata"]
reason = "read word held from before ack_level rises, taken when the synchronized acknowledge rises"
