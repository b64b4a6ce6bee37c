# ----------------------------------------------------------------------------
# patch_map.tcl  gatesyn script mapping one patch cone to spare kinds
# ----------------------------------------------------------------------------

set top     $::env(PATCH_MAP_TOP)
set allowed $::env(PATCH_MAP_CELLS)

read_liberty $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the kinds that every spare group holds
set_dont_use *
unset_dont_use $allowed

read_rtl -top $top $::env(PATCH_MAP_INPUT)
link_design $top
synthesize
write_netlist $::env(PATCH_MAP_OUTPUT)
report_cell_usage -flat
