# ----------------------------------------------------------------------------
# worst_transition.tcl  Worst pin transitions of a final layout
# ----------------------------------------------------------------------------

# Runs in OpenROAD, whose timer the sign-off command uses. The layout tool
# read up to 0.7 ns less on the scan_en and scan_mode trees, which case
# analysis holds constant and the transition limit covers all the same.
set build_dir   $::env(BUILD_DIR)
set mode        $::env(TRANSITION_MODE)
set corner      slow_1p08V_125C
set report_file $build_dir/reports/worst_transition_$mode.rpt
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# ============================================================================
# Layout, slow corner and sign-off extraction
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
    read_liberty $::env(SRAM_LIB_DIR)/${master}_$corner.lib
}
read_def $build_dir/final/final.def
read_spef $build_dir/parasitics/parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_sdc $::env(RULES_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Slew at every pin
# ============================================================================

# The larger of the rising and falling slew, late, at every cell, SRAM and
# port pin
set slews {}
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
        lappend slews [list [get_full_name $pin] $slew]
    }
}
set slews [lsort -real -decreasing -index 1 $slews]

# ============================================================================
# Report
# ============================================================================

set report [open $report_file w]
puts $report "Worst transitions, $mode mode, $corner, sign-off extraction"
puts $report "Layout [file normalize $build_dir/final/final.def]"
puts $report ""
puts $report [format "%-60s %10s" Pin "Slew (ns)"]
foreach row [lrange $slews 0 9] {
    puts $report [format "%-60s %10.4f" {*}$row]
}
puts $report ""
puts $report "Pin closest to its own limit"
close $report
report_check_types -max_slew -digits 4 >> $report_file

lassign [lindex $slews 0] name slew
puts [format "worst transition, %s, %s: %.4f ns at %s, over %d pins" $mode $corner $slew $name [llength $slews]]
