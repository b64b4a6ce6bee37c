# ----------------------------------------------------------------------------
# views_sdc.tcl  Hand-off constraints of one mode, timed at slow corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set views_dir $::env(VIEWS_DIR)
set mode      $::env(VIEW_MODE)
set corner    slow_1p08V_125C

read_db $build_dir/final/final.odb

foreach lib $slow_libs {
    read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

# ============================================================================
# Constraints as signed off
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival at the registers, which the
# constraints name through a reference pin. The hand-off file states each
# delay against the clock edge at the port instead: the mean arrival is added
# to an input delay and taken from an output delay.
set arrival {}
foreach clock [all_clocks] {
    dict set arrival [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

# ============================================================================
# Facts for the read-back check
# ============================================================================

set facts [open $views_dir/work/${mode}_sdc_facts.tcl w]
foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    set edges [lmap edge [$clock waveform] {format %.4f [expr {$edge * 1e9}]}]
    puts $facts [list clock [get_name $clock] [format %.4f [get_property $clock period]] $edges $sources]
}
dict for {name time} $arrival {
    puts $facts [list arrival $name $time]
}
with_output_to_variable missing { check_setup -verbose -no_input_delay -no_output_delay }
puts $facts [list missing [string trim $missing]]
close $facts

# ============================================================================
# Plain port delays
# ============================================================================

set raw_sdc $views_dir/work/${mode}_raw.sdc
write_sdc -no_timestamp $raw_sdc

set channel [open $raw_sdc]
set lines [split [read $channel] \n]
close $channel

set delay_pattern {^(set_(input|output)_delay) (-?[0-9.]+) (-clock \[get_clocks \{([^\}]+)\}\].*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$}
set output [open $views_dir/${design}_$mode.sdc w]
puts $output "# Mode $mode of $design, clk period [format %.2f [get_property [get_clocks clk] period]] ns."
puts $output "# Port delays count from the clock edge at the clock port. Each holds the"
puts $output "# mean clock arrival at the registers at $corner, with maximum RC:"
dict for {name time} $arrival {
    puts $output [format "#   %-6s %.4f ns" $name $time]
}
foreach line $lines {
    if {[regexp $delay_pattern $line -> command direction value clock_part clock rest]} {
        set offset [dict get $arrival $clock]
        set value [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
        set line [format "%s %.4f %s%s" $command $value $clock_part $rest]
    }
    if {[string match *-reference_pin* $line]} {
        error "port delay left with a reference pin: $line"
    }
    puts $output $line
}
close $output
