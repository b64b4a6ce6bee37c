# ----------------------------------------------------------------------------
# digenite_dop_design_rules.sdc  Transition limit of both modes
# ----------------------------------------------------------------------------

# Data, scan and reset nets stay well inside the cells' characterized tables,
# whose slow-corner limit is about 2.5 ns. Clock nets meet it with a wide
# margin, since the tree is built to its own, far tighter target.
set_max_transition 1.0 [current_design]
