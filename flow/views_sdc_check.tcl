# ----------------------------------------------------------------------------
# views_sdc_check.tcl  Hand-off constraints read back in a fresh session
# ----------------------------------------------------------------------------

set design   digenite_dop
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sdc_file $::env(VIEW_SDC)

source flow/views_check_record.tcl

proc give_up {message} {
    puts "FAIL $message"
    puts "SDC CHECK FAIL"
    exit 1
}

# {command port clock side} -> value of every port delay in a written SDC
proc port_delays {file} {
    set channel [open $file]
    set delays {}
    foreach line [split [read $channel] \n] {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {![regexp {^(set_\S+) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} \
                $line -> command value clock options port]} {
            close $channel
            give_up "unparsed line in $file: $line"
        }
        set side [expr {[regexp -- {-max} $options] ? "max" : [regexp -- {-min} $options] ? "min" : "both"}]
        dict set delays [list $command $port $clock $side] $value
    }
    close $channel
    return $delays
}

# ============================================================================
# Text
# ============================================================================

if {![file exists $sdc_file] || [file size $sdc_file] == 0} {
    give_up "$sdc_file is missing or empty"
}
set channel [open $sdc_file]
set text [read $channel]
close $channel
record [expr {[string first /opt/signoff $text] < 0}] "no reference to /opt/signoff"
record [expr {[string first -reference_pin $text] < 0}] "no port delay with a reference pin"
record [expr {![regexp -line {^\s*source\s} $text]}] "no file sourced"
set handed [port_delays $sdc_file]
record [expr {[dict size $handed] > 0}] "[dict size $handed] port delays in the file"

# ============================================================================
# Fresh session on the final netlist
# ============================================================================

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design

# The timer's messages are caught as text, and the body runs at global scope.
set read_failed 0
with_output_to_variable messages { set ::read_failed [catch {read_sdc $::sdc_file} ::read_message] }
if {$read_failed} {
    give_up "read_sdc $sdc_file: $read_message"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
record [expr {![llength $warnings]}] "read_sdc $sdc_file without a warning: [lrange $warnings 0 2]"

# ============================================================================
# Clocks against the timed session
# ============================================================================

set facts {}
set channel [open $::env(VIEW_FACTS)]
foreach line [split [read $channel] \n] {
    if {[llength $line]} {
        lappend facts $line
    }
}
close $channel

set timed_clocks {}
foreach fact $facts {
    if {[lindex $fact 0] eq "clock"} {
        lappend timed_clocks [lrange $fact 1 end]
    }
}
set read_clocks {}
foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    set edges [lmap edge [$clock waveform] {format %.4f [expr {$edge * 1e9}]}]
    lappend read_clocks [list [get_name $clock] [format %.4f [get_property $clock period]] $edges $sources]
}
record [expr {[llength $timed_clocks] > 0 && [lsort $read_clocks] eq [lsort $timed_clocks]}] \
    "clocks as timed: [lsort $read_clocks]"

set period [get_property [get_clocks -quiet clk] period]
if {[info exists ::env(VIEW_PERIOD)]} {
    record [expr {$period ne "" && abs($period - $::env(VIEW_PERIOD)) < 1e-6}] \
        "clk period $period ns, expected $::env(VIEW_PERIOD) ns"
}

# ============================================================================
# Port delays
# ============================================================================

with_output_to_variable missing { check_setup -verbose -no_input_delay -no_output_delay }
set timed_missing [lindex [lsearch -inline -index 0 $facts missing] 1]
record [expr {[string trim $missing] eq $timed_missing}] \
    "ports without a delay as in the timed session: [expr {$timed_missing eq {} ? {none} : [string range $timed_missing 0 200]}]"

# The session writes what it read, so every port delay must come back as handed over.
set rewritten $::env(VIEW_SDC_REWRITTEN)
write_sdc -no_timestamp $rewritten
set read_back [port_delays $rewritten]

set lost {}
set changed {}
dict for {key value} $handed {
    if {![dict exists $read_back $key]} {
        lappend lost $key
    } elseif {abs([dict get $read_back $key] - $value) > 1e-4} {
        lappend changed $key
    }
}
set added [lmap key [dict keys $read_back] {expr {[dict exists $handed $key] ? [continue] : $key}}]
record [expr {![llength $lost]}] "no port delay lost on reading: [lrange $lost 0 4]"
record [expr {![llength $added]}] "no port delay added on reading: [lrange $added 0 4]"
record [expr {![llength $changed]}] "every port delay read with its value: [lrange $changed 0 4]"

# Against the timed session's own port delays, which count from a reference
# pin: the same ports, each moved by its clock's mean arrival.
set arrival {}
foreach fact $facts {
    if {[lindex $fact 0] eq "arrival"} {
        dict set arrival [lindex $fact 1] [lindex $fact 2]
    }
}
set timed [port_delays $::env(VIEW_RAW_SDC)]
set moved {}
dict for {key value} $timed {
    lassign $key command port clock
    if {![dict exists $arrival $clock]} {
        lappend moved $key
        continue
    }
    set offset [dict get $arrival $clock]
    set expected [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
    if {![dict exists $read_back $key] || abs([dict get $read_back $key] - $expected) > 1e-4} {
        lappend moved $key
    }
}
record [expr {[dict size $timed] == [dict size $read_back] && ![llength $moved]}] \
    "[dict size $read_back] port delays, [dict size $timed] in the timed session, each off by its clock's mean arrival: [lrange $moved 0 4]"

foreach command {set_input_delay set_output_delay} {
    foreach {name delays} [list timed $timed read $read_back] {
        set ports {}
        foreach key [dict keys $delays] {
            if {[lindex $key 0] eq $command} {
                dict set ports [lindex $key 1] 1
            }
        }
        dict set counts $command $name [dict size $ports]
    }
    record [expr {[dict get $counts $command timed] == [dict get $counts $command read]}] \
        "ports with $command: [dict get $counts $command read], timed session [dict get $counts $command timed]"
}

if {$failures} {
    puts "SDC CHECK FAIL"
    exit 1
}
puts "SDC CHECK PASS"
