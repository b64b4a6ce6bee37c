# ----------------------------------------------------------------------------
# path_groups.tcl  Setup endpoints grouped by pipeline stage
# ----------------------------------------------------------------------------

# Reads one stage's database of a build folder (PATH_STAGE: place or cts) with
# the functional mode at the slow corner and placement parasitics, as the
# stage itself timed it. Writes the endpoints below PATH_SCREEN ns of slack,
# grouped by stage, and the worst path of each group cell by cell.
source $::env(FLOW_DIR)/settings.tcl

set stage       $::env(PATH_STAGE)
set screen      $::env(PATH_SCREEN)
set output      $report_dir/path_groups_$stage.rpt
set path_file   $report_dir/path_groups_${stage}_paths.rpt
set worst_file  $report_dir/path_groups_${stage}_loop.tsv

# Before the tree the clocks are ideal. Once it stands, the port budgets
# count from the mean arrival at the registers, as the tree stage reads them.
if {$stage eq "place"} {
    read_stage place
    set scene_args {}
} else {
    read_db $build_dir/$stage.odb
    set ::clock_tree_built 1
    read_mode_views
    set scene_args {-scenes func_slow}
}
estimate_parasitics -placement

# ============================================================================
# Groups
# ============================================================================

# The groups and their patterns are shared with the grouping of sign-off's
# timing (path_groups.py).
set group_rules {}
set rules [open [file join [file dirname [info script]] path_groups.tsv]]
foreach line [split [read $rules] \n] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lassign [split $line \t] group side pattern
    lappend group_rules $group $side $pattern
}
close $rules

proc is_port {name} {
    expr {[llength [get_ports -quiet $name]] > 0}
}

proc path_group {start end} {
    global group_rules
    foreach {group side pattern} $group_rules {
        if {$side eq "port"} {
            foreach point [list $start $end] {
                if {[is_port $point] && [regexp $pattern $point]} {
                    return $group
                }
            }
        } elseif {[regexp $pattern [set $side]]} {
            return $group
        }
    }
    error "no group for $start to $end"
}

# ============================================================================
# Endpoints below the screen
# ============================================================================

set paths [find_timing_paths -path_delay max {*}$scene_args -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $screen -sort_by_slack]

set groups [dict create]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set group [path_group $start $end]
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create count 0 failing 0 tns 0.0 worst $slack start $start end $end]
    }
    dict with groups $group {
        incr count
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
}

set report [open $output w]
puts $report "Stage $stage, clk at $::env(CLK_PERIOD) ns, slow corner, endpoints below +$screen ns of setup slack"
puts $report ""
puts $report [format "%-18s %8s %8s %9s %10s  %s" group below failing worst tns "worst endpoint"]
set order [lsort [dict keys $groups]]
foreach group $order {
    dict with groups $group {
        puts $report [format "%-18s %8d %8d %9.3f %10.3f  %s" $group $count $failing $worst $tns $end]
    }
}
puts $report ""
puts $report "Groups with no endpoint below the screen are not listed."
close $report

# ============================================================================
# Worst path of each group, cell by cell
# ============================================================================

# Each data line is split into logic (a cell's output pin) and wire (a cell's
# input pin or an endpoint). The clock part is the launch clock's latency
# less the capture clock's, and external delay, uncertainty and setup stand
# apart.
proc path_split {text start} {
    set part launch
    set start_inst [expr {[is_port $start] ? $start : [file dirname $start]}]
    foreach name {launch capture logic wire external setup uncertainty} {
        set $name 0.0
    }
    set clock_edges 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(?:-?[0-9.]+\s+)*?(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v] .*|[a-zA-Z].*)$} $line found delay time rest]} {
            continue
        }
        if {[regexp {^clock \S+ \((rise|fall) edge\)} $rest]} {
            incr clock_edges
            set part [expr {$clock_edges == 1 ? "launch" : "capture"}]
        } elseif {[regexp {^data arrival time} $rest]} {
            set part between
        } elseif {[regexp {^(input|output) external delay} $rest]} {
            set external [expr {$external + $delay}]
        } elseif {[regexp {^clock uncertainty} $rest]} {
            set uncertainty [expr {$uncertainty + $delay}]
        } elseif {[regexp {^library setup time} $rest]} {
            set setup [expr {$setup + $delay}]
        } elseif {[regexp {^[\^v] (\S+)} $rest found pin] || [regexp {^clock (network delay|source latency|reconvergence)} $rest]} {
            if {$part eq "capture"} {
                set capture [expr {$capture + $delay}]
            } elseif {$part eq "launch" && ![info exists pin]} {
                set launch [expr {$launch + $delay}]
            } elseif {$part eq "launch" && $pin ne $start && [file dirname $pin] ne $start_inst} {
                set launch [expr {$launch + $delay}]
            } elseif {$part eq "launch" && $pin ne $start && [get_property [get_pins $pin] direction] eq "input"} {
                set launch [expr {$launch + $delay}]
                set part data
            } elseif {$part ne "between"} {
                set part data
                set object [get_pins -quiet $pin]
                if {$object ne "" && [get_property $object direction] eq "output"} {
                    set logic [expr {$logic + $delay}]
                } else {
                    set wire [expr {$wire + $delay}]
                }
            }
            unset -nocomplain pin
        }
    }
    list $launch $capture $logic $wire $external $setup $uncertainty
}

# The CLEAN loop's worst path, one instance a line in path order, for the
# picture of the path over the placement
set loop_group ""
foreach group $order {
    if {[string match "clean cycle*" $group]
            && ($loop_group eq "" || [dict get $groups $group worst] < [dict get $groups $loop_group worst])} {
        set loop_group $group
    }
}

set details [open $path_file w]
foreach group $order {
    set end [dict get $groups $group end]
    set start [dict get $groups $group start]
    with_output_to_variable text {report_checks -path_delay max {*}$scene_args -from $start -to $end \
        -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 3}
    lassign [path_split $text $start] launch capture logic wire external setup uncertainty
    puts $details [string repeat = 78]
    puts $details "$group: [format %.3f [dict get $groups $group worst]] ns"
    puts $details [format "logic %.3f ns, wire %.3f ns, clock %.3f ns (launch %.3f, capture %.3f), external %.3f ns, setup %.3f ns, uncertainty %.3f ns" \
        $logic $wire [expr {$launch - $capture}] $launch $capture $external $setup $uncertainty]
    puts $details [string repeat = 78]
    puts $details $text
    if {$group eq $loop_group} {
        set loop_path [open $worst_file w]
        puts $loop_path "# $group, [format %.3f [dict get $groups $group worst]] ns: $start to $end"
        set previous ""
        set on_path 0
        foreach line [split $text \n] {
            if {[string match "*data arrival time*" $line]} {
                break
            }
            if {![regexp {\s[\^v]\s+(\S+)/\S+ \((\S+)\)} $line found inst cell]} {
                continue
            }
            if {$inst eq [file dirname $start]} {
                set on_path 1
            }
            if {$on_path && $inst ne $previous} {
                puts $loop_path "$inst\t$cell"
                set previous $inst
            }
        }
        close $loop_path
    }
}
close $details

puts "path groups: $output"
