# ----------------------------------------------------------------------------
# clock_tree_check.tcl  Insertion delay and skew of clk, slow corner
# ----------------------------------------------------------------------------

set build_dir     $::env(BUILD_DIR)
set layout        $::env(CHECK_CLOCK_DEF)
set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max      $::env(CLOCK_SKEW_MAX)
set report_file   $build_dir/reports/clock_tree_check.rpt
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Every finding is written to the report before the exit code is set.
set findings {}
proc fail {text} {
    global findings
    lappend findings $text
}

# ============================================================================
# Layout, slow corner and extracted wires
# ============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $::env(SRAM_LIB_DIR)/${master}_slow_1p08V_125C.lib
}
read_def $layout

define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set spef_file $build_dir/reports/clock_tree_check.spef
file delete -force $spef_file
write_spef $spef_file
if {[file exists $spef_file]} {
    read_spef $spef_file
} else {
    fail "the extraction gave no parasitics: the layout has no routed wires"
}

set ::clock_tree_built 1
read_sdc constraints/digenite_dop_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3

# ============================================================================
# Sinks of clk
# ============================================================================

# Register clock pins as the timer finds them, and every SRAM clock pin, each
# pin once.
set block [ord::get_db_block]
set clock [get_clocks clk]
set sinks [dict create]
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/A_CLK]
        dict set sinks [get_full_name $pin] $pin
    }
}

# Every flop is a sink of clk or c_clk, but a spare flop behind a spare clock
# gate, whose enable is tied low in functional mode. Such a flop is counted
# apart and taken off the sinks, since no edge reaches it.
set control_sinks [dict create]
foreach pin [all_registers -clock [get_clocks c_clk] -edge_triggered -clock_pins] {
    dict set control_sinks [get_full_name $pin] 1
}
set unreached 0
set behind_spare_gates 0
set behind_opened_gates 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
    }
    set driver ""
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set source [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$source eq ""} {
            break
        }
        set driver [$source getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set raw  "[$inst getName]/CLK"
    set name [string map {\\ {}} $raw]
    set known 0
    foreach key [list $raw $name] {
        if {[dict exists $sinks $key] || [dict exists $control_sinks $key]} {
            set known 1
        }
    }
    # A metal revision opens a taken group's gate by tying its enable high,
    # and the flops behind it are then sinks like any other.
    set opened 0
    if {$driver ne "" && [regexp {^sg13g2_s?lgcp} [[$driver getMaster] getName]]} {
        set enable_net [[$driver findITerm GATE] getNet]
        if {$enable_net ne "NULL"} {
            foreach iterm [$enable_net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {tiehi} [[[$iterm getInst] getMaster] getName]]} {
                    set opened 1
                }
            }
        }
    }
    if {[string match spare_* [$inst getName]] && $driver ne "" && [string match spare_* [$driver getName]]
        && [regexp {^sg13g2_s?lgcp} [[$driver getMaster] getName]] && !$opened} {
        incr behind_spare_gates
        dict unset sinks $raw
        dict unset sinks $name
    } elseif {$opened && [string match spare_* [$inst getName]]} {
        incr behind_opened_gates
        if {!$known} {
            fail "$name is behind an opened spare gate but is reached by neither clk nor c_clk"
        }
    } elseif {!$known} {
        incr unreached
        if {$unreached <= 10} {
            fail "$name is reached by neither clk nor c_clk"
        }
    }
}
if {$unreached > 10} {
    fail "[expr {$unreached - 10}] more flop clock pins are reached by neither clk nor c_clk"
}

set macro_count 0
set unrouted    0
set untreed     0
set rows        {}
dict for {name pin} $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        fail "$name is on no net"
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
    if {[llength [$net getBTerms]]} {
        incr untreed
    }
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
        set group "[get_full_name [$pin instance]] (SRAM)"
        if {"clk" ni [lmap found [get_property $pin clocks] {get_property $found name}]} {
            fail "$name is not reached by clk"
            continue
        }
    } elseif {[string match spare_* [get_full_name [$pin instance]]]} {
        set group "spare flops"
    } else {
        set group [lindex [split [get_full_name [$pin instance]] .] 0]
    }
    set vertex [lindex [$pin vertices] 0]
    set late   [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early  [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        fail "$name has no arrival of the rising clk edge"
        continue
    }
    lappend rows [list $group $name [expr {[$early arrival] * 1e9}] [expr {[$late arrival] * 1e9}]]
}

if {[llength $rows] < 1000} {
    fail "only [llength $rows] sinks of clk were found"
}
if {$macro_count != 10} {
    fail "found $macro_count SRAM clock pins, not 10"
}
if {$unrouted} {
    fail "$unrouted clock pins sit on unrouted nets"
}
if {$untreed} {
    fail "$untreed clock pins hang on the clk port itself, with no tree"
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

# Latencies are the rising edge's arrivals with the constraints' derates, so
# the late figure carries the 5% OCV derate. Skew is taken between late arrivals.
set groups [dict create]
foreach row $rows {
    lassign $row group name early late
    dict lappend groups $group $late
}
set lates      [lmap row $rows {lindex $row 3}]
if {![llength $lates]} {
    set lates {0.0}
}
set insertion  [tcl::mathfunc::max {*}$lates]
set earliest   [tcl::mathfunc::min {*}$lates]
set skew       [expr {$insertion - $earliest}]
set latest_pin [lindex [lsort -real -index 3 $rows] end 1]
set first_pin  [lindex [lsort -real -index 3 $rows] 0 1]

if {$insertion > $insertion_max} {
    fail [format "insertion delay %.3f ns is over %.3f ns" $insertion $insertion_max]
}
if {$skew > $skew_max} {
    fail [format "skew %.3f ns is over %.3f ns" $skew $skew_max]
}

set report [open $report_file w]
puts $report "Clock tree of clk on $layout, slow corner, extracted"
puts $report ""
puts $report [format "%-44s %6s %9s %9s" "Sink group" sinks "min (ns)" "max (ns)"]
foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts $report [format "%-44s %6d %9.3f %9.3f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $report ""
puts $report [format "%-20s %6d" "sinks" [llength $rows]]
puts $report [format "%-20s %6d  (spare flops behind spare clock gates, enable tied low)" "not clocked" $behind_spare_gates]
puts $report [format "%-20s %6d  (spare flops in use behind spare clock gates, enable tied high)" "opened" $behind_opened_gates]
puts $report [format "%-20s %9.3f ns  limit %.3f ns  (%s)" "insertion delay" $insertion $insertion_max $latest_pin]
puts $report [format "%-20s %9.3f ns  limit %.3f ns  (from %s)" "skew" $skew $skew_max $first_pin]
puts $report ""
foreach finding $findings {
    puts $report "FAIL $finding"
}
puts $report [expr {[llength $findings] ? "CLOCK TREE CHECK FAIL" : "CLOCK TREE CHECK PASS"}]
close $report

file delete -force $spef_file
exit [expr {[llength $findings] ? 1 : 0}]
