# ----------------------------------------------------------------------------
# route.tcl  Global route, repair, antennas, fill and detailed route
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_db $build_dir/cts.odb
read_mode_views
read_design_rules
source_layout_hook

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $repair_dont_use

# ============================================================================
# Tie cells
# ============================================================================

# Synthesis ties the reset pin of every flop without a reset to one tie cell,
# and the placement stage's fanout repair buffered that constant net into a
# tree across the die. The timer takes the whole tree for a constant, so no
# repair ever sees its slew. The same repair gives every tied SRAM input (the
# BIST ports and A_DLY) a tie cell of its own. Every tie net but the spare
# groups' is therefore taken out with the buffers and inverters of its tree,
# and its loads are tied again in small groups, each to a tie cell of the
# level it had, placed among them and held (dont_touch), since the later
# repairs would otherwise give each SRAM pin its tie cell back. The spare
# groups' tie cells stay as they are.
proc constant_loads {net level} {
    global constant_cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            lappend constant_cells $inst
            set next [expr {$kind eq "inv" ? !$level : $level}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[constant_loads [$output getNet] $next]
                }
            }
        } else {
            lappend loads [list $iterm $level]
        }
    }
    return $loads
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set constant_cells {}
set tied_loads {}
set old_ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $tie_high $tie_low] || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    if {[$inst isDoNotTouch]} {
        error "tie cell [$inst getName] outside the spare groups is held (dont_touch)"
    }
    lappend old_ties $inst
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            if {[llength [[$output getNet] getBTerms]]} {
                error "tie net [[$output getNet] getName] reaches a port"
            }
            lappend tied_loads {*}[constant_loads [$output getNet] [expr {$master eq $tie_high}]]
        }
    }
}

foreach inst [concat $old_ties $constant_cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            odb::dbNet_destroy [$iterm getNet]
        }
    }
}
foreach inst [concat $old_ties $constant_cells] {
    odb::dbInst_destroy $inst
}

# Loads are grouped by level and by the square of the grid that holds the
# pin (an SRAM's tied pins lie along one edge, far from its origin), a group
# at most the fanout of a tie cell, in order along the square's pins.
set groups [dict create]
foreach load $tied_loads {
    lassign $load iterm level
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "tied pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    $iterm disconnect
    set square [list $level [expr {$x / int($tie_square * $dbu)}] [expr {$y / int($tie_square * $dbu)}]]
    dict lappend groups $square [list $iterm $x $y]
}
set tie_count 0
dict for {square members_of_square} $groups {
    set level [lindex $square 0]
    set master [[ord::get_db] findMaster [expr {$level ? $tie_high : $tie_low}]]
    set members_of_square [lsort -integer -index 2 [lsort -integer -index 1 $members_of_square]]
    for {set first 0} {$first < [llength $members_of_square]} {incr first $tie_fanout} {
        set members [lrange $members_of_square $first [expr {$first + $tie_fanout - 1}]]
        set tie [odb::dbInst_create $block $master tie_group_$tie_count]
        set net [odb::dbNet_create $block tie_net_$tie_count]
        [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        incr tie_count
    }
}
puts "tie nets: [llength $old_ties] tie cells and [llength $constant_cells] buffers and inverters taken out,\
    [llength $tied_loads] loads on $tie_count tie cells"
detailed_placement
global_connect

# ============================================================================
# Clock network held
# ============================================================================

# The clock nets are routed first and keep their routes. The global router
# reroutes only the nets whose pins an edit touches, so every cell on a clock
# net, the sinks too, stays where the tree left it until the repairs are done.
# Otherwise legalization moves a few clock buffers aside for new cells, and
# their nets are routed again on a crowded die (462 um longer on one upper
# net of release 1.1).
set clock_nets {}
set held_clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held_clock_cells $inst
        }
    }
}
puts "clock network: [llength $clock_nets] nets, [llength $held_clock_cells] cells held"

# ============================================================================
# Global route
# ============================================================================

# Overflow stops the flow here. Gcell edges over the adjusted capacity that
# still have free tracks are listed in the congestion report.
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose {*}$grt_tool_args

estimate_parasitics -global_routing
report_stage_timing groute

# ============================================================================
# Repair on global routes
# ============================================================================

# Routes around the macro columns are longer than the placement estimates,
# so slew and load are repaired ahead of timing.
global_route -start_incremental
repair_slew_and_load
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_repair_congestion.rpt {*}$grt_tool_args

# Setup repair moves cells along late paths, and a move across a macro column
# can leave a long detour behind, so slew and load are repaired again on the
# new routes. Each reroute detours some nets around the macros afresh, so the
# repair runs a few times. Hold comes last in each pass, because the slew
# repair sizes up drivers and so takes hold margin from the paths it speeds up.
for {set pass 1} {$pass <= $slew_passes} {incr pass} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_slew_and_load
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/groute_repair_congestion.rpt {*}$grt_tool_args
}

# The last hold pass adds cells on nets that the slew repair has already
# passed, so slew and load are repaired once more behind it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_slew_and_load
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_repair_congestion.rpt {*}$grt_tool_args

estimate_parasitics -global_routing
report_stage_timing groute_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_electrical.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/groute_antenna.rpt
check_placement -verbose
global_connect
check_supply_pins

write_stage groute

# ============================================================================
# Fill and detailed route
# ============================================================================

# Plain fill only: the decap cells break Metal1 spacing next to some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set router_violations [detailed_route_num_drvs]
foreach inst $held_clock_cells {
    $inst setPlacementStatus PLACED
}
set antenna_violations [check_antennas -report_file $report_dir/route_antenna.rpt]

# ============================================================================
# Slew and hold repair on the detailed routes
# ============================================================================

# With ROUTE_SLEW_LIMIT set, the detailed routes are extracted and repaired to
# that limit, since a few detailed routes run far longer than their global
# routes and so pass the slew that the repair on global routes aimed for. Only
# new and resized cells move, and only the nets on their pins are routed again.
# A rerouted net can detour again, so the repair runs until the extraction
# finds no violation, at most route_slew_passes times. Hold is repaired there
# too, to a margin that covers the sign-off extraction's faster fast corner.
set repair_passes 0
set repaired_cells 0
set rerouted_nets 0
while {$route_slew_limit ne "" && $repair_passes < $route_slew_passes} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/route_repair.spef
    read_spef  $build_dir/route_repair.spef
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $route_slew_limit [current_design]
    }
    set_mode func
    report_check_types -max_slew -max_capacitance -violators > $report_dir/route_repair_before_[incr repair_passes].rpt
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set hold_worst 1e9
    foreach scene [lmap scene [get_scenes] {get_property $scene name}] {
        set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            set hold_worst [expr {min($hold_worst, [get_property [lindex $paths 0] slack])}]
        }
    }
    puts [format "slew repair on detailed routes, pass %d: %d electrical violations, worst hold %.3f ns" \
        $repair_passes $electrical $hold_worst]
    if {$electrical == 0 && $hold_worst >= $route_repair_hold_margin} {
        read_design_rules
        break
    }

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    if {$electrical > 0} {
        repair_design -slew_margin 0 -cap_margin 0
    }
    if {$hold_worst < $route_repair_hold_margin} {
        repair_timing -hold -hold_margin $route_repair_hold_margin
    }

    set changed {}
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    lassign [route_again $changed $report_dir/route_repair_drc.rpt $report_dir/route_antenna.rpt] \
        touched_count router_violations antenna_violations
    puts "slew repair on detailed routes, pass $repair_passes: [llength $changed] cells new or resized,\
        $touched_count nets routed again"
    incr repaired_cells [llength $changed]
    incr rerouted_nets $touched_count
    read_design_rules
}
if {$route_slew_limit ne ""} {
    set report [open $report_dir/route_repair.rpt w]
    puts $report [format "%-22s %s ns" "slew limit" $route_slew_limit]
    puts $report [format "%-22s %d" "passes" $repair_passes]
    puts $report [format "%-22s %d" "cells new or resized" $repaired_cells]
    puts $report [format "%-22s %d" "nets routed again" $rerouted_nets]
    close $report
}

write_stage route

# The database and the DEF are written before extraction, which drops the
# router's patches.
file mkdir $build_dir/final
write_db  $build_dir/final/final.odb
write_def $build_dir/final/final.def
write_verilog $build_dir/final/final.v

# ============================================================================
# Reports on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final/final.spef
read_spef  $build_dir/final/final.spef
report_stage_timing route
report_design_area                                                    > $report_dir/route_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators  > $report_dir/route_electrical.rpt
report_clock_latency -clocks clk -scenes func_slow -digits 3          > $report_dir/route_clock.rpt

# The ECO revision's reach: the same wires timed at its period
set ::CLK_PERIOD $eco_period
read_mode_constraints
read_design_rules
report_stage_timing route_eco_period

set summary [open $report_dir/route_summary.rpt w]
puts $summary [format "%-22s %d" "router violations" $router_violations]
puts $summary [format "%-22s %d" "antenna violations" $antenna_violations]
close $summary

# The final views stay for a look, but the stage fails.
if {$router_violations > 0 || $antenna_violations > 0} {
    error "detailed route left $router_violations violations and $antenna_violations antenna violations"
}
