# ----------------------------------------------------------------------------
# eco_check.tcl  ECO layout against the round's hold and setup aims
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
set ::CLK_PERIOD       $::env(ECO_PERIOD)
set eco_dir            $::env(ECO_DIR)
set report_dir         $eco_dir/reports
set setup_guard        $::env(ECO_SETUP_GUARD)
set hold_guard         $hold_margin

read_db $eco_dir/final/final.odb
source_layout_hook

# The round timed its new cells' wires by estimate only. Here the whole ECO
# layout is timed on the sign-off command's own extraction of it.
source [file dirname [info script]]/eco_timing.tcl
read_eco_timing $::env(ECO_PARASITICS)

# ============================================================================
# Timing and design rules
# ============================================================================

report_stage_timing eco_check
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_check_electrical.rpt

set setup_worst [worst_slack max]
set hold_worst  [worst_slack min]
set electrical  [electrical_violations]
set hold_left   [short_hold_ends $hold_guard]

set report [open $report_dir/eco_check_hold.rpt w]
puts $report [format "%-56s %9s" endpoint hold]
dict for {name slack} $hold_left {
    puts $report [format "%-56s %9.3f" $name $slack]
}
close $report

# ============================================================================
# Verdict
# ============================================================================

set failed 0
set verdicts [list \
    [expr {$setup_worst >= $setup_guard}] [format "worst setup %.3f ns, guard %.3f ns" $setup_worst $setup_guard] \
    [expr {$hold_worst >= $hold_guard}]   [format "worst hold %.3f ns, aim %.3f ns, %d endpoints under it (eco_check_hold.rpt)" \
                                              $hold_worst $hold_guard [dict size $hold_left]] \
    [expr {$electrical == 0}]             "$electrical slew, capacitance and fanout violations (eco_check_electrical.rpt)"]
foreach {pass text} $verdicts {
    puts "[expr {$pass ? "PASS" : "FAIL"}]  $text"
    if {!$pass} {
        incr failed
    }
}
if {$failed} {
    puts "ECO TIMING CHECK FAIL: $failed of [expr {[llength $verdicts] / 2}] items"
    exit 1
}
puts "ECO TIMING CHECK PASS"
