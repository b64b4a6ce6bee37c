# ----------------------------------------------------------------------------
# views.tcl  Abstract and per-corner timing views of the final layout
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set views_dir $::env(VIEWS_DIR)
set view      $::env(VIEW)

read_db $build_dir/final/final.odb

# ============================================================================
# Abstract
# ============================================================================

# Every routing layer in use is blocked over the whole die, so the SoC routes
# nothing across the block. The supply pins stay on their TopMetal2 straps.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# ============================================================================
# Corner
# ============================================================================

switch $view {
    slow    { set corner_libs $slow_libs }
    typ     { set corner_libs $typ_libs }
    fast    { set corner_libs $fast_libs }
    default { error "unknown view $view" }
}

foreach lib $corner_libs {
    read_liberty $lib
}

# Sign-off extraction of this corner
read_spef $::env(VIEWS_SPEF)

# ============================================================================
# Constraints
# ============================================================================

# The functional constraints without their driving cells: a driving cell on
# the clock port would enter every arc of the model, and the SoC adds its own.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
