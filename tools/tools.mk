# ----------------------------------------------------------------------------
# tools.mk  Synthesis, layout, simulation and equivalence commands
# ----------------------------------------------------------------------------

THREADS         ?= 8

# ============================================================================
# Synthesis
# ============================================================================

# Reads DESIGN_TOP, RTL_FILES, SYNTH_SDC, SYNTH_DIR, THREADS and LANES (optional)
SYNTH_SCRIPT     = tools/synth.tcl
SYNTH_RUN        = gatesyn $(SYNTH_SCRIPT)
SYNTH_REFERENCE  = gatesyn ref

# ============================================================================
# Layout
# ============================================================================

# $(call PNR_RUN,SCRIPT,LOG)
PNR_RUN          = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# ============================================================================
# Simulation
# ============================================================================

SIM_RUN          = poppy sim
SIM_VERILATE     = poppy verilate

# ============================================================================
# Equivalence
# ============================================================================

# $(call EQUIV_RUN,JOB)
EQUIV_RUN        = eqcheck --config $(1)

# ============================================================================
# Versions
# ============================================================================

TOOL_VERSIONS    = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
