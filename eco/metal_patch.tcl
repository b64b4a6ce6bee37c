# ----------------------------------------------------------------------------
# metal_patch.tcl  Spare-cell rewiring and routing of a metal revision
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
set ::CLK_PERIOD       $::env(PATCH_PERIOD)
set start_dir          $::env(PATCH_START)
set edit_file          $::env(PATCH_EDITS)

read_db $start_dir/final.odb
read_mode_views
read_design_rules
source_layout_hook

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Base layers before the patch
# ============================================================================

# Every instance with its master, place and orientation, fill included
proc base_layers {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set cells_before [base_layers]

# ============================================================================
# Edits
# ============================================================================

set touched [dict create]

proc patch_new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "net $name already exists"
    }
    odb::dbNet_create $block $name
}

proc patch_connect {inst_name pin net_name} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "no pin $inst_name/$pin or no net $net_name"
    }
    # Spares are held (dont_touch) from placement on, so each one is freed for
    # its own edit and held again.
    # Spares and their tie nets are held (dont_touch) from placement on, so
    # each is freed for its own edit and held again.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        set net_held [$old_net isDoNotTouch]
        $old_net setDoNotTouch 0
        $iterm disconnect
        $old_net setDoNotTouch $net_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

proc patch_touched {net_name} {
    global block touched
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    dict set touched $net_name $net
}

# ============================================================================
# Incremental route of the touched nets
# ============================================================================

# The edits go in between the two incremental calls, so that the global
# router takes up exactly the nets whose pins changed. Every other net keeps
# its guides and wires.
global_route -start_incremental
source $edit_file
destroy_wires [dict values $touched]
global_route -end_incremental {*}$grt_tool_args
puts "nets routed again: [dict size $touched]"

detailed_route -output_drc $report_dir/patch_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $report_dir/patch_antenna.rpt]

# ============================================================================
# Base layers after the patch
# ============================================================================

set cells_after [base_layers]
set changed {}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} {
        lappend changed $name
    }
}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend changed $name
    }
}

# ============================================================================
# Final views
# ============================================================================

file mkdir $build_dir/final
write_db      $build_dir/final/final.odb
write_def     $build_dir/final/final.def
write_verilog $build_dir/final/final.v

# Nets of the patch with their routed length
set report [open $report_dir/patch_nets.rpt w]
puts $report [format "%-40s %6s %12s" net pins "length (um)"]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDefUnits])}]
    puts $report [format "%-40s %6d %12.1f" $name [llength [$net getITerms]] $length]
}
close $report

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final/final.spef
read_spef  $build_dir/final/final.spef
report_stage_timing patch
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/patch_electrical.rpt

set summary [open $report_dir/patch_summary.rpt w]
puts $summary [format "%-28s %d" "router violations" $router_violations]
puts $summary [format "%-28s %d" "antenna violations" $antenna_violations]
puts $summary [format "%-28s %d" "nets routed again" [dict size $touched]]
puts $summary [format "%-28s %d" "base-layer cells changed" [llength $changed]]
foreach name [lsort $changed] {
    puts $summary "changed $name"
}
close $summary

if {$router_violations > 0 || $antenna_violations > 0} {
    error "the patch route left $router_violations violations and $antenna_violations antenna violations"
}
if {[llength $changed] > 0} {
    error "the patch changed [llength $changed] cells of the base layers: [lrange [lsort $changed] 0 9]"
}
