# ----------------------------------------------------------------------------
# route_study.tcl  Global route of a placed floorplan
# ----------------------------------------------------------------------------

# Reads the placed database of a build folder with the functional mode at the
# slow corner, routes it globally with the flow's layers and adjustments, and
# writes the overflow, the wire length and the congestion by gcell edge.
source $::env(FLOW_DIR)/settings.tcl
read_stage place
source_layout_hook

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is measured, not a stop, so that every arrangement gets a figure.
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/study_congestion.rpt {*}$grt_tool_args

estimate_parasitics -global_routing
report_stage_timing study_groute
report_wns -digits 3 > $report_dir/study_timing.rpt
report_tns -digits 3 >> $report_dir/study_timing.rpt
report_design_area > $report_dir/study_area.rpt

write_guides $build_dir/study.guide
write_db $build_dir/study.odb
