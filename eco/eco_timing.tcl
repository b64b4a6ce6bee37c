# ----------------------------------------------------------------------------
# eco_timing.tcl  Scenes and slack queries of the ECO round
# ----------------------------------------------------------------------------

# ============================================================================
# Corners and parasitics
# ============================================================================

# Each corner is timed on the sign-off command's extraction of a layout:
# maximum RC at slow, nominal at typical, minimum at fast. Both modes are
# timed at every corner.
proc read_eco_timing {parasitics_dir} {
    global slow_libs typ_libs fast_libs func_sdc shift_sdc
    set corner_libs [dict create fast $fast_libs slow $slow_libs typ $typ_libs]
    set corner_spef [dict create fast fast_1p32V_m40C slow slow_1p08V_125C typ typ_1p20V_25C]

    foreach lib [concat $slow_libs $typ_libs $fast_libs] {
        read_liberty $lib
    }
    dict for {corner spef} $corner_spef {
        read_spef -name $corner $parasitics_dir/$spef.spef
    }

    # Port budgets count from the registers' mean clock arrival, which the
    # constraints' helper measures over the scenes that exist when they are
    # read, and sign-off measures at each corner alone. Hold binds at the
    # fast corner, so both modes take their budgets there: the constraints
    # are read again once the fast scene alone stands. Read before any scene,
    # they put the output ports' hold budget 0.10 ns off sign-off's at fast.
    read_sdc -mode func $func_sdc
    define_scene func_fast -mode func -liberty $fast_libs -spef fast
    read_sdc -mode func  $func_sdc
    read_sdc -mode shift $shift_sdc
    define_scene shift_fast -mode shift -liberty $fast_libs -spef fast
    foreach corner {slow typ} {
        foreach mode {func shift} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] -spef $corner
        }
    }

    read_design_rules
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# ============================================================================
# Slack queries
# ============================================================================

proc scene_names {} {
    lmap scene [get_scenes] {get_property $scene name}
}

proc worst_slack {delay} {
    set worst 1e9
    foreach scene [scene_names] {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $worst
}

proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Worst slack of each endpoint under the aim, over every scene
proc short_hold_ends {aim} {
    set ends [dict create]
    foreach scene [scene_names] {
        set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $aim -sort_by_slack]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack >= $aim} {
                continue
            }
            set name [get_full_name [get_property $path endpoint]]
            if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
                dict set ends $name $slack
            }
        }
    }
    return $ends
}

proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return $pin
    }
    return [get_ports $name]
}

# Worst slack at one endpoint over every scene
proc endpoint_slack {endpoint delay} {
    set worst 1e9
    foreach scene [scene_names] {
        foreach path [find_timing_paths -path_delay $delay -to $endpoint -scenes $scene] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
