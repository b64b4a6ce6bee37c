# ----------------------------------------------------------------------------
# eco_round.tcl  Timing ECO round on the routed base layout
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
set ::CLK_PERIOD       $::env(ECO_PERIOD)
set eco_dir            $::env(ECO_DIR)
set parasitics_dir     $::env(ECO_PARASITICS)
set report_dir         $eco_dir/reports
file mkdir $report_dir $eco_dir/final

read_db $build_dir/final/final.odb
source_layout_hook

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Corners and parasitics
# ============================================================================

# Each corner is timed on the sign-off command's extraction of the base
# layout: maximum RC at slow, nominal at typical, minimum at fast.
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set corner_spef [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

foreach lib [concat $slow_libs $typ_libs $fast_libs] {
    read_liberty $lib
}
dict for {corner spef} $corner_spef {
    read_spef -name $corner $parasitics_dir/$spef.spef
}

read_sdc -mode func  $func_sdc
read_sdc -mode shift $shift_sdc
read_design_rules
foreach mode {func shift} {
    dict for {corner libs} $corner_libs {
        define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
    }
}
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

report_stage_timing eco_start
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_start_electrical.rpt

# ============================================================================
# Base instances
# ============================================================================

# Fill is taken out and put back only around a change, so it is left out of
# the comparison with the base.
proc is_fill {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}

set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set location [$inst getLocation]
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
}
set base_count [dict size $base_cells]

# ============================================================================
# Held cells
# ============================================================================

# The clock tree is frozen: every cell that drives a clock net and every
# clock net stay as they are, and so do the macros and the port buffers.
set held_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
            incr held_cells
        }
    }
}
puts "held clock tree cells: $held_cells"
set_dont_use $repair_dont_use

# ============================================================================
# Repair
# ============================================================================

# A setup slack under the guard band is repaired, since the round's timing
# and sign-off's may differ by a few tens of picoseconds. Hold is repaired to
# the margin that the base flow aims for on its own extraction, here on the
# sign-off parasitics, where the base keeps less of it at the fast corner.
set setup_guard $::env(ECO_SETUP_GUARD)
set hold_guard  $hold_margin

proc worst_slack {delay} {
    set worst 1e9
    foreach scene [lmap scene [get_scenes] {get_property $scene name}] {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $worst
}

proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

set setup_worst [worst_slack max]
set hold_worst  [worst_slack min]
set electrical  [electrical_violations]
puts [format "start: worst setup %.3f ns, worst hold %.3f ns, electrical violations %d" \
    $setup_worst $hold_worst $electrical]

set repaired 0
if {$electrical > 0 || $setup_worst < $setup_guard || $hold_worst < $hold_guard} {
    remove_fillers
    global_route -start_incremental
    if {$electrical > 0} {
        repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    }
    if {$setup_worst < $setup_guard} {
        repair_timing -setup -setup_margin $setup_guard -skip_gate_cloning
    }
    if {[worst_slack min] < $hold_guard} {
        repair_timing -hold -hold_margin $hold_guard
    }
    set repaired 1
}

# ============================================================================
# Changed instances
# ============================================================================

# Instances added, removed, resized and moved against the base, each kind a list
proc compare_with_base {} {
    global base_cells
    set changes [dict create added {} removed {} resized {} moved {}]
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $base_cells $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $base_cells $name] master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            dict lappend changes resized $name
        }
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
            dict lappend changes moved $name
        }
    }
    foreach name [dict keys $base_cells] {
        if {![dict exists $present $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

set changes [compare_with_base]
set added   [dict get $changes added]
set resized [dict get $changes resized]
set moved   [dict get $changes moved]

# ============================================================================
# Legalization, incremental route and fill
# ============================================================================

# Only new and resized cells may move: every other cell is locked for the
# legalization and returned to its own status after it.
if {$repaired} {
    set changed [dict create]
    foreach name [concat $added $resized] {
        dict set changed $name 1
    }
    set unlocked {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
    detailed_placement
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets whose pins changed or moved are routed again.
    set touched [dict create]
    foreach name [concat $added $resized $moved] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental {*}$grt_tool_args
    puts "nets routed again: [dict size $touched]"

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $report_dir/eco_route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    set router_violations [detailed_route_num_drvs]
    set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
    if {$router_violations > 0 || $antenna_violations > 0} {
        error "the ECO route left $router_violations violations and $antenna_violations antenna violations"
    }
} else {
    puts "every check meets its guard band: no cell is changed, and the base's routing and fill stay"
}

# ============================================================================
# Count against the base
# ============================================================================

set changes [compare_with_base]
set added   [dict get $changes added]
set removed [dict get $changes removed]
set resized [dict get $changes resized]
set moved   [dict get $changes moved]

# A resized cell that the legalization moved counts once among the changed
# instances, and under both kinds.
set changed_count [llength [lsort -unique [concat $added $removed $resized $moved]]]
set share         [expr {100.0 * $changed_count / $base_count}]
set share_max     $::env(ECO_CHANGED_MAX_PCT)

set report [open $report_dir/eco_changes.rpt w]
puts $report [format "%-30s %8d" "base instances (no fill)" $base_count]
puts $report [format "%-30s %8d" "added"   [llength $added]]
puts $report [format "%-30s %8d" "removed" [llength $removed]]
puts $report [format "%-30s %8d" "resized" [llength $resized]]
puts $report [format "%-30s %8d" "moved"   [llength $moved]]
puts $report [format "%-30s %8d" "changed" $changed_count]
puts $report [format "%-30s %8.3f %% (at most %.1f %%)" "share of the base" $share $share_max]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name [lsort $names] {
        puts $report "$kind $name"
    }
}
close $report
puts [format "changed instances: %d of %d (%.3f %%)" $changed_count $base_count $share]

# ============================================================================
# Final views
# ============================================================================

write_db      $eco_dir/final/final.odb
write_def     $eco_dir/final/final.def
write_verilog $eco_dir/final/final.v

report_stage_timing eco_end
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_end_electrical.rpt

if {$share > $share_max} {
    error [format "the round changed %.3f %% of the base's instances, over %g %%" $share $share_max]
}
