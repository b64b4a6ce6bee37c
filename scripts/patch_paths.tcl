# ----------------------------------------------------------------------------
# patch_paths.tcl  Setup and hold of a patch's new registers
# ----------------------------------------------------------------------------

# Reads a metal revision's final layout with the patch stage's extraction and
# reports setup at the slow corner and hold at the fast corner, in the
# functional mode, into the D pin of each flop that PATCH_FLOPS names. The
# pipeline registers that PATCH_COMPARE names (a pattern of D pins) are
# reported beside them, with the clock arrival at each flop.
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1

set layout_dir $::env(PATCH_LAYOUT)
set flops      $::env(PATCH_FLOPS)
set compare    $::env(PATCH_COMPARE)
set output     $::env(PATCH_PATHS_REPORT)

read_db $layout_dir/final.odb
read_mode_views
read_spef $layout_dir/final.spef

# ============================================================================
# Worst path into a group of pins
# ============================================================================

proc worst_path {pins delay scene} {
    set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no $delay path into [get_full_name [lindex $pins 0]] at $scene"
    }
    return [lindex $paths 0]
}

# ============================================================================
# Report
# ============================================================================

set rows {}
foreach flop $flops {
    set pin [get_pins $flop/D]
    if {[llength $pin] == 0} {
        error "no pin $flop/D"
    }
    lappend rows [list $flop/D $pin]
}
set compare_pins [get_pins $compare]
if {[llength $compare_pins] == 0} {
    error "no pin matches $compare"
}
lappend rows [list "$compare (worst)" $compare_pins]

set report [open $output w]
puts $report [format "%-44s %10s %10s   %s" endpoint "setup (ns)" "hold (ns)" "setup start"]
foreach row $rows {
    lassign $row name pins
    set setup [worst_path $pins max func_slow]
    set hold  [worst_path $pins min func_fast]
    set start [get_full_name [get_property $setup startpoint]]
    set line [format "%-44s %10.3f %10.3f   %s" $name [get_property $setup slack] [get_property $hold slack] $start]
    puts $report $line
    puts "patch_paths: $line"
}
close $report

# Each path cell by cell, clock included
foreach row $rows {
    lassign $row name pins
    report_checks -to $pins -path_delay max -scenes func_slow -format full_clock_expanded -fields {fanout cap slew} \
        -digits 3 >> $output
    report_checks -to $pins -path_delay min -scenes func_fast -format full_clock_expanded -fields {fanout cap slew} \
        -digits 3 >> $output
}
