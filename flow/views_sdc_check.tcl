# ----------------------------------------------------------------------------
# views_sdc_check.tcl  Hand-off constraints against the block's own
# ----------------------------------------------------------------------------

set design  digenite_dop
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode    $::env(VIEW_MODE)
set view    $::env(VIEW_CORNER)
set masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# The session times either the hand-off file or the block's own constraints.
set own_role [info exists ::env(VIEW_OWN_SDC)]

source flow/views_check_record.tcl

proc give_up {message} {
    puts "FAIL $message"
    puts "SDC CHECK FAIL"
    exit 1
}

# {command port clock side} -> {value reference_pin} of every port delay in a written SDC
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
        set pin ""
        regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin
        dict set delays [list $command $port $clock $side] [list $value $pin]
    }
    close $channel
    return $delays
}

# Worst setup and hold slack of the paths from each input and to each
# output, clock ports aside, one line a port; "none" where no path is timed.
proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend clock_ports [get_full_name $pin]
        }
    }
    set channel [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} {
            continue
        }
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set worst {}
        foreach delay {max min} {
            set slacks [lmap path [find_timing_paths $through $port -path_delay $delay -group_path_count 1] {
                get_property $path slack
            }]
            lappend worst [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        }
        puts $channel [join [list $name $direction {*}$worst] \t]
    }
    close $channel
}

# {port {setup hold}} of a file that write_port_slacks wrote
proc read_port_slacks {file} {
    set slacks {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength [split $line \t]] == 4} {
            lassign [split $line \t] port direction setup hold
            dict set slacks $port [list $setup $hold]
        }
    }
    close $channel
    return $slacks
}

# ============================================================================
# Final netlist at this corner alone
# ============================================================================

set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
set sram_corner    [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $view]

# The abstracts link the netlist and mark the SRAMs as macros, which the
# sign-off helper then leaves out of the mean arrival, as in sign-off.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_$stdcell_corner.lib
foreach master $masters {
    read_liberty $::env(SRAM_LIB_DIR)/${master}_$sram_corner.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)

# ============================================================================
# Block's own constraints
# ============================================================================

if {$own_role} {
    set ::clock_tree_built 1
    foreach file $::env(VIEW_OWN_SDC) {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
    write_port_slacks $::env(VIEW_SLACKS)
    puts "own constraints of mode $mode at $stdcell_corner timed"
    exit 0
}

# ============================================================================
# Text
# ============================================================================

set sdc_file $::env(VIEW_SDC)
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

# The timer's messages are caught as text, and the body runs at global scope.
set read_failed 0
with_output_to_variable messages { set ::read_failed [catch {read_sdc $::sdc_file} ::read_message] }
if {$read_failed} {
    give_up "read_sdc $sdc_file: $read_message"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {^\[?(WARNING|ERROR|Warning|Error)}]
record [expr {![llength $warnings]}] "read_sdc $sdc_file without a warning: [lrange $warnings 0 2]"

# ============================================================================
# Clocks against the timed session
# ============================================================================

# The writing session's facts; a missing file fails every check that needs it.
set facts {}
if {[file exists $::env(VIEW_FACTS)]} {
    set channel [open $::env(VIEW_FACTS)]
    foreach line [split [read $channel] \n] {
        if {[llength $line]} {
            lappend facts $line
        }
    }
    close $channel
}
record [expr {[llength $facts] > 0}] "facts of the writing session in $::env(VIEW_FACTS)"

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
record [expr {[llength $facts] && [string trim $missing] eq $timed_missing}] \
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
    } elseif {abs([lindex [dict get $read_back $key] 0] - [lindex $value 0]) > 1e-4} {
        lappend changed $key
    }
}
set added [lmap key [dict keys $read_back] {expr {[dict exists $handed $key] ? [continue] : $key}}]
record [expr {![llength $lost]}] "no port delay lost on reading: [lrange $lost 0 4]"
record [expr {![llength $added]}] "no port delay added on reading: [lrange $added 0 4]"
record [expr {![llength $changed]}] "every port delay read with its value: [lrange $changed 0 4]"

# Against the timed session's own port delays, which count from a reference
# register: each side moved by that register's early or late arrival, and a
# delay set for both sides split in two.
set references {}
foreach fact $facts {
    if {[lindex $fact 0] eq "reference"} {
        dict set references [lindex $fact 1] [lrange $fact 3 4]
    }
}
set timed {}
if {[file exists $::env(VIEW_RAW_SDC)]} {
    set timed [port_delays $::env(VIEW_RAW_SDC)]
}
set expected_count 0
set moved {}
dict for {key delay} $timed {
    lassign $key command port clock side
    lassign $delay value pin
    set sides [expr {$side eq "both" ? {max min} : $side}]
    incr expected_count [llength $sides]
    if {![dict exists $references $pin]} {
        lappend moved $key
        continue
    }
    lassign [dict get $references $pin] early late
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set expected [expr {$side eq "max" ? $value + $late : $value + $early}]
        } else {
            set expected [expr {$side eq "max" ? $value - $early : $value - $late}]
        }
        set read_key [list $command $port $clock $side]
        if {![dict exists $read_back $read_key] || abs([lindex [dict get $read_back $read_key] 0] - $expected) > 1e-4} {
            lappend moved $read_key
        }
    }
}
record [expr {[dict size $timed] > 0 && $expected_count == [dict size $read_back] && ![llength $moved]}] \
    "[dict size $read_back] port delays, $expected_count from the timed session, each moved by its reference arrival: [lrange $moved 0 4]"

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

# ============================================================================
# Slack against the block's own constraints
# ============================================================================

# Each port's worst setup and hold slack under the hand-off file against the
# same under the block's own constraints, timed in a session of its own. A
# hand-off that reads more than 10 ps more slack than the block's own is
# optimistic and fails, and so does a slack that only one session times.
set handoff_slacks $::env(VIEW_SLACKS)
write_port_slacks $handoff_slacks
set own_slacks $::env(VIEW_OWN_SLACKS)
if {![file exists $own_slacks]} {
    give_up "$own_slacks is missing: the block's own constraints were not timed"
}
set own     [read_port_slacks $own_slacks]
set handoff [read_port_slacks $handoff_slacks]
record [expr {[dict size $own] > 0 && [lsort [dict keys $own]] eq [lsort [dict keys $handoff]]}] \
    "[dict size $handoff] ports timed, [dict size $own] with the block's own constraints"

set tolerance 0.010
set compared  0
set optimistic {}
set one_sided {}
set worst_gain  -1e9
set worst_loss   1e9
dict for {port slacks} $handoff {
    if {![dict exists $own $port]} {
        continue
    }
    foreach check {setup hold} handed_slack $slacks own_slack [dict get $own $port] {
        if {$handed_slack eq "none" && $own_slack eq "none"} {
            continue
        }
        if {$handed_slack eq "none" || $own_slack eq "none"} {
            lappend one_sided "$port $check (hand-off $handed_slack, own $own_slack)"
            continue
        }
        incr compared
        set gain [expr {$handed_slack - $own_slack}]
        if {$gain > $worst_gain} {
            set worst_gain $gain
            set worst_port "$port $check"
        }
        if {$gain < $worst_loss} {
            set worst_loss $gain
            set loss_port "$port $check"
        }
        if {$gain > $tolerance} {
            lappend optimistic [format "%s %s %+.1f ps" $port $check [expr {$gain * 1e3}]]
        }
    }
}
record [expr {$compared > 0}] "$compared port slacks compared"
record [expr {![llength $one_sided]}] "every slack timed in both sessions: [lrange $one_sided 0 4]"
record [expr {![llength $optimistic]}] \
    "no port reads over [expr {$tolerance * 1e3}] ps more slack than with the block's own constraints: [llength $optimistic] do [lrange $optimistic 0 4]"
if {$compared} {
    puts [format "SLACK %s %s: worst %s %+.1f ps against the block's own, most pessimistic %s %+.1f ps" \
        $mode $stdcell_corner $worst_port [expr {$worst_gain * 1e3}] $loss_port [expr {$worst_loss * 1e3}]]
}

if {$failures} {
    puts "SDC CHECK FAIL"
    exit 1
}
puts "SDC CHECK PASS"
