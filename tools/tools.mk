# ----------------------------------------------------------------------------
# tools.mk  Synthesis, layout, simulation and equivalence commands
# ----------------------------------------------------------------------------

THREADS         ?= 8

# ============================================================================
# Synthesis
# ============================================================================

# Reads DESIGN_TOP, RTL_FILES, SYNTH_SDC, SYNTH_DIR and THREADS, and optionally
# LANES, SYNTH_SDC_EXTRA, SYNTH_CLOCK_GATE and SYNTH_CLOCK_GATE_BITS
SYNTH_SCRIPT     = tools/synth.tcl
SYNTH_RUN        = gatesyn $(SYNTH_SCRIPT)

# ============================================================================
# Layout
# ============================================================================

# $(call PNR_RUN,SCRIPT,LOG)
PNR_RUN          = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# The own checks that read a layout, at the checks' thread count
# $(call CHECK_PNR_RUN,SCRIPT,LOG)
CHECK_PNR_RUN    = laypnr -exit -no_splash -threads $(CHECK_THREADS) -log $(2) $(1)

# Tree builder options beyond OpenROAD's, and the settings hook of the later
# stages. A skew bound of 0.3 ns came out at 0.48 ns on the routed layout,
# against the cap of 0.6 ns; 0.15 ns came out at 0.24 ns.
export CTS_TOOL_ARGS = -max_skew 0.15

# Global routes stay on the tracks. Left to itself the router gives up on a
# crowded die after a few rounds and routes the upper layers off the tracks.
export GRT_TOOL_ARGS = -keep_to_tracks
export LAYOUT_HOOK   = tools/layout_hook.tcl

# ============================================================================
# Equivalence
# ============================================================================

# $(call EQUIV_RUN,JOB)
EQUIV_RUN        = eqcheck --config $(1)

# ============================================================================
# Versions
# ============================================================================

TOOL_COMMANDS    = gatesyn laypnr poppy eqcheck
TOOL_VERSIONS    = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Stops, naming the tool, where one of the four prints no version
TOOL_VERSION_CHECK = for tool in $(TOOL_COMMANDS); do \
                         $$tool --version > /dev/null 2>&1 || { echo "$$tool did not print its version"; exit 1; }; \
                     done

# ============================================================================
# Checks
# ============================================================================

# Four-state simulation with the kit's cell and SRAM models, timing off
# $(call CHECK_SIM_RUN,FILE_LIST,TOP,PLUSARGS)
CHECK_SIM_RUN    = poppy sim -f $(1) +define+FUNCTIONAL -nospecify --top $(2) --seed 1 --threads $(CHECK_THREADS) $(3)

# Equivalence reference without the scan outputs, for the stitched netlist
# $(call CHECK_REFERENCE_RUN,LIBERTY_FILES,OUTPUT,FINDINGS,SOURCES)
CHECK_REFERENCE_RUN = gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(1)) --remove-port scan_out \
                      --findings $(3) -o $(2) $(4)

# Job template, filled in per netlist; the run needs its inputs one folder down
EQUIV_TEMPLATE   = tools/equiv_job.yaml.in

# Job template of a metal revision's layout against its patched synthesis
EQUIV_NETLISTS_TEMPLATE = tools/equiv_netlists.yaml.in

# ============================================================================
# Metal-revision patch stage
# ============================================================================

# Each differing register pin between the frozen and the patched netlist,
# registers paired by name; run in the comparison's own folder, inputs below it
PATCH_DIFF_RUN   = cd "$$PATCH_DIFF_DIR" && eqcheck inputs/base.v inputs/patched.v --top $(DESIGN_TOP) \
                   $(addprefix --lib ,$(SLOW_LIBERTY)) --paired --clock clk --clock c_clk \
                   --report report.json --log eqcheck.log --threads $(CHECK_THREADS) --wall 600

# One patch cone mapped onto the spare kinds named in PATCH_MAP_CELLS
PATCH_MAP_RUN    = gatesyn tools/patch_map.tcl

# One patch proved equal to the patched netlist's cone, both with the cone's
# variables as inputs
PATCH_PROVE_RUN  = cd "$$PATCH_PROVE_DIR" && eqcheck inputs/golden.v inputs/candidate.v --top patch_proof \
                   $(addprefix --lib ,$(SLOW_LIBERTY)) --report report.json --log eqcheck.log \
                   --threads $(CHECK_THREADS) --wall 300
