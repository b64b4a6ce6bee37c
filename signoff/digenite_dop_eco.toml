# ----------------------------------------------------------------------------
# digenite_dop_eco.toml  Sign-off configuration, ECO revision at 7.5 ns
# ----------------------------------------------------------------------------

include = "signoff/digenite_dop_eco.limits.toml"
design  = "design.json"
patience = 3

# ============================================================================
# Files
# ============================================================================

# The round changes no logic, so the base's synthesized netlist stands.
[files]
synth = "build/digenite_dop/synth/synth.v"
def   = "build/digenite_dop_eco/final/final.def"
gds   = "build/digenite_dop_eco/final/final.gds"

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
# Frozen from the base
# ============================================================================

# The start is the base's final layout as make rebuilds it. Held placement
# covers the ten macros with every other start cell. The round only adds
# cells, each in front of one endpoint's pin, and locks every start cell in
# its legalization, so no start cell moves. The cells excepted are the ones
# that eco_changes.rpt lists as moved or removed, and make eco stops when the
# two lists differ.
[frozen]
start  = "build/digenite_dop/final/final.def"
keep   = ["logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = []
reason = "the ECO revision may resize, buffer or move standard cells only, on the frozen netlist, macros, clock tree and outline of the base; its round adds hold cells in front of single endpoint pins and moves no start cell"

# ============================================================================
# Power
# ============================================================================

# The workload runs clk at the revision's period, ahead of the bench's default.
[power]
workload = "test=workload +period_ns=7.5"

# ============================================================================
# Targets of the revision
# ============================================================================

# Share of the base's instances that the round added, removed, resized or
# moved, against the specification's 3%.
[[goal]]
figure = "changed_instances_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max    = 3.0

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

# The spare groups (instances spare_*) need no entry here: the structure,
# equivalence and RTL checks passed with them in place (run r24), since every
# spare input is tied and every output is open.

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
