# ----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching and placement repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
read_stage pdn
source_layout_hook

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $repair_dont_use

# ============================================================================
# Global placement
# ============================================================================

if {$timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

# ============================================================================
# SRAM capture registers
# ============================================================================

# Every SRAM output is captured by a register, and the read path leaves about
# 1.3 ns for the wire at 7.5 ns. Global placement puts a few capture registers
# behind their SRAM, where the wire has to run round the macro, so these are
# moved in front of their pin, into the channel that the pin edge faces.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set moved_captures 0

# The register behind an SRAM output, through any buffers and inverters
proc capture_registers {net} {
    set found {}
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master]} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[capture_registers [$output getNet]]
                }
            }
        }
    }
    return $found
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pins_south [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
        foreach inst [capture_registers [$iterm getNet]] {
            lassign [$inst getLocation] x y
            if {$pins_south && $y > [$box yMax]} {
                set y [expr {[$box yMin] - round($capture_offset * $dbu)}]
            } elseif {!$pins_south && $y < [$box yMin]} {
                set y [expr {[$box yMax] + round($capture_offset * $dbu)}]
            } else {
                continue
            }
            $inst setLocation $pin_x $y
            incr moved_captures
        }
    }
}
puts "SRAM capture registers moved to the pin side: $moved_captures"

# ============================================================================
# Scan chains
# ============================================================================

source $::env(FLOW_DIR)/scan_stitch.tcl

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port meets a buffer of its own. buffer_ports passes over the
# inputs held by case analysis (the scan ports) and over constant outputs, so
# these get theirs one by one; the clock ports get the trunk and tree buffers.
buffer_ports
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    foreach iterm [$net getITerms] {
        set cell [lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0]
        if {![get_property $cell is_buffer]} {
            insert_buffer -net [$net getName] -buffer_cell $port_buffer \
                -buffer_name port_buffer -net_name port_net
            break
        }
    }
}

# ============================================================================
# Spare cells
# ============================================================================

source $::env(FLOW_DIR)/spares.tcl

# ============================================================================
# Repair and legalization
# ============================================================================

if {$place_design_rules} {
    read_sdc $rules_sdc
}
estimate_parasitics -placement
repair_design

# Setup only: hold waits for the clock tree, whose latency it depends on.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Spares keep their places through every later legalization.
foreach inst [concat $spare_insts $spare_ties] {
    $inst setPlacementStatus FIRM
}

# Unconstrained endpoints, unclocked registers and loops stop the flow here.
with_output_to_variable setup_problems {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}

# Spare flops behind a spare clock gate get no clock in functional mode, since
# the gate's enable is tied low, and exactly these are taken off the list.
if {$spare_clock_gate ne ""} {
    set spare_clock_pins [lmap inst $spare_flops {expr {"[$inst getName]/CLK"}}]
    set kept_lines {}
    set unclocked_line ""
    foreach line [split $setup_problems \n] {
        if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line found count]} {
            set unclocked_line $line
        } elseif {[string trim $line] ni $spare_clock_pins} {
            lappend kept_lines $line
        } else {
            incr count -1
        }
    }
    if {$unclocked_line ne "" && $count != 0} {
        lappend kept_lines $unclocked_line
    }
    set setup_problems [join $kept_lines \n]
}
if {[string trim $setup_problems] ne ""} {
    puts $setup_problems
    error "the constraints leave parts of the design untimed"
}

# ============================================================================
# Reports, slow corner
# ============================================================================

estimate_parasitics -placement

report_design_area                                                     > $report_dir/place_area.rpt
report_wns -digits 3                                                   > $report_dir/place_timing.rpt
report_tns -digits 3                                                  >> $report_dir/place_timing.rpt
report_worst_slack -max -digits 3                                     >> $report_dir/place_timing.rpt
report_worst_slack -min -digits 3                                     >> $report_dir/place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 3                                             >> $report_dir/place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3                                > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators   > $report_dir/place_electrical.rpt

# Ten worst setup paths over all groups
set worst [open $report_dir/place_worst.rpt w]
puts $worst [format "%8s  %-60s %s" slack startpoint endpoint]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 -sort_by_slack]
foreach path [lrange $paths 0 9] {
    puts $worst [format "%8.3f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst

write_stage place
