# ----------------------------------------------------------------------------
# views_sdc.tcl  Hand-off constraints of one mode at one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
set views_dir $::env(VIEWS_DIR)
set mode      $::env(VIEW_MODE)
set view      $::env(VIEW)
set corner    $::env(VIEW_CORNER)

# ============================================================================
# Final netlist at this corner alone
# ============================================================================

switch $view {
    slow    { set corner_libs $slow_libs }
    typ     { set corner_libs $typ_libs }
    fast    { set corner_libs $fast_libs }
    default { error "unknown view $view" }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform_lef/$master.lef
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $::env(VIEWS_SPEF)

# ============================================================================
# Constraints as signed off
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
read_sdc $rules_sdc
set_propagated_clock [all_clocks]

set raw_sdc $views_dir/work/${mode}_${view}_raw.sdc
write_sdc -no_timestamp $raw_sdc

# ============================================================================
# Arrival at each reference register
# ============================================================================

set channel [open $raw_sdc]
set lines [split [read $channel] \n]
close $channel

set delay_pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
set references {}
foreach line $lines {
    if {![regexp $delay_pattern $line -> command direction value clock options pin ports]} {
        if {[regexp {^set_(input|output)_delay } $line]} {
            error "port delay without a reference register: $line"
        }
        continue
    }
    if {[regexp -- {-clock_fall|-rise|-fall} $options]} {
        error "port delay on one edge only, which the hand-off does not write: $line"
    }
    if {[dict exists $references $pin]} {
        continue
    }
    set rise [expr {[lindex [[lindex [get_clocks $clock] 0] waveform] 0] * 1e9}]
    set early [expr {[get_property [get_pins $pin] arrival_min_rise] - $rise}]
    set late  [expr {[get_property [get_pins $pin] arrival_max_rise] - $rise}]
    dict set references $pin [list $clock $early $late]
}
if {![dict size $references]} {
    error "no port delay of mode $mode counts from a reference register"
}

# ============================================================================
# Facts for the read-back check
# ============================================================================

set facts [open $views_dir/work/${mode}_${view}_sdc_facts.tcl w]
foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    set edges [lmap edge [$clock waveform] {format %.4f [expr {$edge * 1e9}]}]
    puts $facts [list clock [get_name $clock] [format %.4f [get_property $clock period]] $edges $sources]
}
dict for {pin reference} $references {
    puts $facts [list reference $pin {*}$reference]
}
with_output_to_variable missing { check_setup -verbose -no_input_delay -no_output_delay }
puts $facts [list missing [string trim $missing]]
close $facts

# ============================================================================
# Plain port delays
# ============================================================================

# Inputs take the late arrival in -max and the early one in -min, as the timer
# does. Outputs take the early arrival in -max and the late one in -min, the
# edges that an outside register sees, where the timer takes them the other way
# round and reads more slack. Maximum delays round up and minimum delays down.
proc plain_delay {direction side value early late} {
    if {$direction eq "input"} {
        set value [expr {$side eq "max" ? $value + $late : $value + $early}]
    } else {
        set value [expr {$side eq "max" ? $value - $early : $value - $late}]
    }
    if {$side eq "max"} {
        return [format %.4f [expr {ceil($value * 1e4 - 1e-6) / 1e4}]]
    }
    return [format %.4f [expr {floor($value * 1e4 + 1e-6) / 1e4}]]
}

set output [open $views_dir/${design}_${mode}_$view.sdc w]
puts $output "# Mode $mode of $design at corner $corner, timed with this corner's sign-off extraction."
foreach clock [all_clocks] {
    puts $output [format "# %-6s period %.4f ns" [get_name $clock] [get_property $clock period]]
}
puts $output "# Port delays count from the clock edge at the clock port. Each holds the clock"
puts $output "# arrival at its reference register at this corner: the late arrival in input"
puts $output "# -max and output -min, the early arrival in input -min and output -max."
puts $output [format "#   %-6s %-48s %10s %10s" clock "reference pin" "early (ns)" "late (ns)"]
dict for {pin reference} $references {
    lassign $reference clock early late
    puts $output [format "#   %-6s %-48s %10.4f %10.4f" $clock $pin $early $late]
}

foreach line $lines {
    if {[regexp $delay_pattern $line -> command direction value clock options pin ports]} {
        lassign [dict get $references $pin] clock early late
        set sides [regexp -all -inline -- {-max|-min} $options]
        if {![llength $sides]} {
            set sides {-min -max}
        }
        set rest [regsub -all -- { -max| -min| -add_delay} $options {}]
        foreach side $sides {
            set plain [plain_delay $direction [string range $side 1 end] $value $early $late]
            puts $output "$command $plain -clock \[get_clocks {$clock}\] $side -add_delay$rest $ports"
        }
        continue
    }
    if {[string match *-reference_pin* $line]} {
        error "port delay left with a reference pin: $line"
    }
    puts $output $line
}
close $output
