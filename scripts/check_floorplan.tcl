# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed layout against the floorplan and scan targets
# ----------------------------------------------------------------------------

# ============================================================================
# Targets of the specification
# ============================================================================

set target_aspect       1.6
set aspect_tolerance    0.01
# The level's band on the final layout (CHECK_UTILIZATION)
lassign $::env(CHECK_UTILIZATION) utilization_low utilization_high
set sram_height         118.78
set buffer_height       64.36
set west_channels       {W1 90.0 W2 150.0 W3 150.0}
set east_channels       {E1 90.0 E2 90.0}
set back_to_back_gap    20.0
set core_height_min     1150.0
set row_height          3.78
set arrangement         [expr {[info exists ::env(FLOORPLAN_ARRANGEMENT)] && $::env(FLOORPLAN_ARRANGEMENT) ne ""
                               ? $::env(FLOORPLAN_ARRANGEMENT) : "columns"}]
set macro_halo          5.0
set channel_depth_min   40.0
set clock_pin_reach     250.0
set top_signal_layer    Metal5
set scan_chain_count    8
set control_chain       7

# Spare flops stay out of the chains until a change takes one into use; the
# spare check reads the idle ones. A spare flop whose Q drives a net is in
# use and is checked as every other scan flop.
set spare_prefix        spare_

# Role of each macro: a word of its instance path and its master
set macro_roles {
    snapshot0 RM_IHPSG13_1P_256x64_c2_bm_bist
    snapshot1 RM_IHPSG13_1P_256x64_c2_bm_bist
    bank0     RM_IHPSG13_1P_256x48_c2_bm_bist
    bank1     RM_IHPSG13_1P_256x48_c2_bm_bist
    bank2     RM_IHPSG13_1P_256x48_c2_bm_bist
    bank3     RM_IHPSG13_1P_256x48_c2_bm_bist
    buffer0   RM_IHPSG13_1P_64x64_c2_bm_bist
    buffer1   RM_IHPSG13_1P_64x64_c2_bm_bist
    buffer2   RM_IHPSG13_1P_64x64_c2_bm_bist
    psf       RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Edge of each interface
set pin_sides {
    {^clk$}     west
    {^rst_n$}   west
    {^s_}       west
    {^d_}       east
    {^c_}       south
    {^scan_}    south
}

# ============================================================================
# Results
# ============================================================================

set failures 0
set results  {}

proc record {item passed detail} {
    global failures results
    if {$passed} {
        lappend results [format "PASS  %-18s %s" $item $detail]
    } else {
        lappend results [format "FAIL  %-18s %s" $item $detail]
        incr failures
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# ============================================================================
# Layout
# ============================================================================

set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master [lsort -unique [dict values $macro_roles]] {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
puts [format "core %.2f x %.2f um, %d macros, %d standard cells" $core_width $core_height [llength $macros] [llength $cells]]

# ============================================================================
# Aspect ratio
# ============================================================================

set aspect [expr {$core_width / $core_height}]
record aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.4f:1 (target %.1f:1 within %.0f%%)" \
        $core_width $core_height $aspect $target_aspect [expr {100 * $aspect_tolerance}]]

# ============================================================================
# Utilization
# ============================================================================

# Fill, decap and tap cells are not logic and stay out of the figure.
proc physical_only {master} {
    expr {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]
          || [regexp {fill|decap|tap} [$master getName]]}
}

set cell_area  0.0
set macro_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {![physical_only $master]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
record utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2; accepted %.0f to %.0f%%)" \
        $utilization $cell_area $macro_area $utilization_low $utilization_high]

# ============================================================================
# Macros and their roles
# ============================================================================

set role_problems {}
set macro_of {}
foreach {word master} $macro_roles {
    set found {}
    foreach inst $macros {
        if {[regexp "\[._\]$word\\." [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        lappend role_problems "[llength $found] macros on a path holding $word"
        continue
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $master} {
        lappend role_problems "$word is [[$inst getMaster] getName]"
    }
    if {![$inst isPlaced]} {
        lappend role_problems "$word is not placed"
    }
    dict set macro_of $word $inst
}
if {[llength $macros] != [dict size $macro_roles]} {
    lappend role_problems "[llength $macros] macros in the layout"
}
record macros [expr {[llength $role_problems] == 0}] \
    [expr {[llength $role_problems] ? [join $role_problems "; "] : "10 macros: 2 x 256x64, 4 x 256x48, 4 x 64x64, each in its role"}]

# ============================================================================
# Orientation and pin edges
# ============================================================================

# The pin edge is taken from the placed signal pins, so a macro whose
# orientation and pins disagree with the plan is caught either way.
proc pin_edge {inst} {
    set box   [$inst getBBox]
    set south 0
    set north 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] <= [$box yMin] + 1} {
            incr south
        } elseif {[$pin yMax] >= [$box yMax] - 1} {
            incr north
        } else {
            return inside
        }
    }
    if {$south && !$north} {
        return south
    }
    if {$north && !$south} {
        return north
    }
    return mixed
}

# Depth of free space in front of an edge, up to the next macro or the core edge
proc channel_depth {inst edge} {
    global macros core
    set box [$inst getBBox]
    if {$edge eq "south"} {
        set limit [$core yMin]
    } else {
        set limit [$core yMax]
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set facing [$other getBBox]
        if {[$facing xMax] <= [$box xMin] || [$facing xMin] >= [$box xMax]} {
            continue
        }
        if {$edge eq "south" && [$facing yMax] <= [$box yMin]} {
            set limit [expr {max($limit, [$facing yMax])}]
        } elseif {$edge eq "north" && [$facing yMin] >= [$box yMax]} {
            set limit [expr {min($limit, [$facing yMin])}]
        }
    }
    if {$edge eq "south"} {
        return [um [expr {[$box yMin] - $limit}]]
    }
    return [um [expr {$limit - [$box yMax]}]]
}

set orient_problems {}
set pin_problems    {}
set shallowest      1e9
foreach inst $macros {
    set orient [$inst getOrient]
    set name   [$inst getName]
    switch -- $orient {
        R0      { set wanted south }
        MX      { set wanted north }
        default {
            lappend orient_problems "$name is $orient"
            continue
        }
    }
    set edge [pin_edge $inst]
    if {$edge ne $wanted} {
        lappend pin_problems "$name ($orient) has its pins on the $edge edge"
        continue
    }
    set depth [channel_depth $inst $edge]
    set shallowest [expr {min($shallowest, $depth)}]
    if {$depth < $channel_depth_min} {
        lappend pin_problems [format "%s (%s) faces %.1f um of channel" $name $orient $depth]
    }
}
record orientation [expr {[llength $orient_problems] == 0}] \
    [expr {[llength $orient_problems] ? [join $orient_problems "; "] : "every macro R0 or MX"}]
record pin_edges [expr {[llength $pin_problems] == 0}] \
    [expr {[llength $pin_problems] ? [join $pin_problems "; "] \
        : [format "every pin edge faces a channel, shallowest %.1f um (at least %.0f um)" $shallowest $channel_depth_min]}]

# ============================================================================
# Core height against the stack of the arrangement
# ============================================================================

# Each channel between the pin edges that face each other, as upper and lower
# macro. Channels are cut to whole rows, so each may come out up to one row
# below its minimum.
switch $arrangement {
    columns {
        set channel_sum [tcl::mathop::+ {*}[dict values $west_channels]]
        set stack       [expr {6 * $sram_height + $channel_sum + 2 * $back_to_back_gap}]
        set needed      [expr {max($stack, $core_height_min)}]
        set channel_pairs {W1 {snapshot0 snapshot1} W2 {bank0 bank1} W3 {bank2 bank3}}
    }
    south_row {
        set stack  [expr {5 * $sram_height + [tcl::mathop::+ {*}[dict values $west_channels]] + $back_to_back_gap}]
        set needed $stack
        set channel_pairs {W1 {snapshot0 snapshot1} W2 {bank0 bank1} W3 {bank1 bank2} E1 {buffer0 buffer1}
                           E2 {buffer2 psf}}
    }
    east_snapshots {
        set stack  [expr {2 * $sram_height + 4 * $buffer_height + [dict get $west_channels W1]
                          + [tcl::mathop::+ {*}[dict values $east_channels]] + 2 * $back_to_back_gap}]
        set needed $stack
        set channel_pairs {W1 {snapshot0 snapshot1} W2 {bank0 bank1} W3 {bank2 bank3} E1 {buffer0 buffer1}
                           E2 {buffer2 psf}}
    }
    default {
        error "no stack of the arrangement '$arrangement'"
    }
}
set minimums [dict merge $west_channels $east_channels]
set height_problems {}
if {$core_height < $needed} {
    lappend height_problems [format "core height %.2f um below %.1f um" $core_height $needed]
}
set measured {}
foreach {channel pair} $channel_pairs {
    lassign $pair upper lower
    if {![dict exists $macro_of $upper] || ![dict exists $macro_of $lower]} {
        lappend height_problems "channel $channel has no macros"
        continue
    }
    set floor   [[[dict get $macro_of $lower] getBBox] yMax]
    set ceiling [[[dict get $macro_of $upper] getBBox] yMin]
    set depth   [um [expr {$ceiling - $floor}]]
    lappend measured [format "%s %.1f" $channel $depth]
    if {$depth < [dict get $minimums $channel] - $row_height} {
        lappend height_problems [format "%s is %.1f um, below %.0f um" $channel $depth [dict get $minimums $channel]]
    }
}
record core_height [expr {[llength $height_problems] == 0}] \
    [format "%s: %.2f um against a stack of %.1f um; %s um%s" $arrangement $core_height $needed \
        [join $measured ", "] [expr {[llength $height_problems] ? "; [join $height_problems {; }]" : ""}]]

# ============================================================================
# Keep-outs
# ============================================================================

# Halo of 5 um around every macro, and the whole gap wherever two macro backs
# face each other.
set dbu   [$block getDefUnits]
set halo  [expr {round($macro_halo * $dbu)}]
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list "halo of [$inst getName]" \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set gaps {}
foreach lower $macros {
    set low [$lower getBBox]
    set nearest ""
    foreach upper $macros {
        set high [$upper getBBox]
        if {$upper eq $lower || [$high yMin] < [$low yMax]
            || [$high xMax] <= [$low xMin] || [$high xMin] >= [$low xMax]} {
            continue
        }
        if {$nearest eq "" || [$high yMin] < [[$nearest getBBox] yMin]} {
            set nearest $upper
        }
    }
    if {$nearest eq ""} {
        continue
    }
    # Backs meet where the lower macro is R0 (pins south) and the upper one MX (pins north).
    if {[$lower getOrient] eq "R0" && [$nearest getOrient] eq "MX"} {
        set high [$nearest getBBox]
        lappend gaps [um [expr {[$high yMin] - [$low yMax]}]]
        lappend zones [list "gap under [$nearest getName]" \
            [expr {min([$low xMin], [$high xMin])}] [$low yMax] [expr {max([$low xMax], [$high xMax])}] [$high yMin]]
    }
}

# Hard placement blockages of the floorplan, such as channels kept for routes
set hard_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        continue
    }
    incr hard_blockages
    set box [$blockage getBBox]
    lappend zones [list "blockage at [format {%.0f %.0f} [um [$box xMin]] [um [$box yMin]]]" \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set intruders 0
set examples  {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone zone_name xmin ymin xmax ymax
        if {[$box xMax] > $xmin && [$box xMin] < $xmax && [$box yMax] > $ymin && [$box yMin] < $ymax} {
            incr intruders
            if {[llength $examples] < 3} {
                lappend examples "[$inst getName] in $zone_name"
            }
            break
        }
    }
}
record keep_outs [expr {$intruders == 0}] \
    [format "%d cells in a halo of %.0f um, in %d back-to-back gaps (%s um) or in %d placement blockages%s" \
        $intruders $macro_halo [llength $gaps] [join [lmap gap $gaps {format %.1f $gap}] ", "] $hard_blockages \
        [expr {$intruders ? ": [join $examples {; }]" : ""}]]

# ============================================================================
# Pin sides
# ============================================================================

set side_problems {}
set side_counts   {}
set clock_heights {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box  [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    set wanted ""
    foreach {pattern edge} $pin_sides {
        if {[regexp $pattern $name]} {
            set wanted $edge
            break
        }
    }
    if {$wanted eq ""} {
        lappend side_problems "$name belongs to no interface"
        continue
    }
    if {$side ne $wanted} {
        lappend side_problems "$name on the $side edge, not $wanted"
        continue
    }
    if {$name in {clk rst_n}} {
        set height [um [expr {[$box yMin] - [$die yMin]}]]
        lappend clock_heights [format "%s %.1f um above the south edge" $name $height]
        if {$height > $clock_pin_reach} {
            lappend side_problems [format "%s is %.1f um above the south edge" $name $height]
        }
    }
    dict incr side_counts $side
}
set summary [join [lmap {side count} $side_counts {format "%d %s" $count $side}] ", "]
record pin_sides [expr {[llength $side_problems] == 0}] \
    [expr {[llength $side_problems] ? [join [lrange $side_problems 0 4] "; "] \
        : "ports $summary; [join $clock_heights {, }]"}]

# ============================================================================
# Scan chains
# ============================================================================

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Cells that pass a signal on, as repair and hold fixing insert them. Repair
# also uses inverter pairs; the polarity along a chain is left to the shift
# simulation.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Port behind a net, back through buffers, inverters and clock gates
proc source_port {net} {
    global source_cache
    set start [$net getName]
    if {[info exists source_cache($start)]} {
        return $source_cache($start)
    }
    set port ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst]} {
            set input [$inst findITerm A]
        } elseif {[regexp {^sg13g2_(s?lgcp)} $master]} {
            set input [$inst findITerm CLK]
        } else {
            break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    set source_cache($start) $port
    return $port
}

# Scan data pins and scan_out gate inputs reached from a net through buffers
proc scan_sinks {net} {
    global gate_chain
    set found   {}
    set pending [list $net]
    set seen    {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[dict exists $gate_chain [$inst getName]]} {
                lappend found [list gate [dict get $gate_chain [$inst getName]]]
            } elseif {[is_buffer $inst]} {
                set output [output_net $inst]
                if {$output ne ""} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Synchronizer first stages, found from the RTL hierarchy
proc rtl_modules {files} {
    set modules {}
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regsub -all {/\*.*?\*/} $text {} text
        regsub -all {//[^\n]*} $text {} text
        foreach {whole name body} [regexp -all -inline {\mmodule\s+(\w+)(.*?)\mendmodule\M} $text] {
            dict set modules $name $body
        }
    }
    return $modules
}

proc instance_paths {modules top wanted prefix} {
    set paths {}
    set body [dict get $modules $top]
    set pattern {\m(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(}
    foreach {whole child name} [regexp -all -inline $pattern $body] {
        if {![dict exists $modules $child]} {
            continue
        }
        if {$child in $wanted} {
            lappend paths $prefix$name
        } else {
            lappend paths {*}[instance_paths $modules $child $wanted "$prefix$name."]
        }
    }
    return $paths
}

set scan_problems {}
set rtl_files [split [string trim $::env(RTL_FILES)]]
set modules   [rtl_modules $rtl_files]
if {![dict exists $modules digenite_dop]} {
    lappend scan_problems "the RTL holds no module digenite_dop"
    set sync_paths {}
} else {
    set sync_paths [instance_paths $modules digenite_dop {dop_sync dop_reset_sync} ""]
}
if {[llength $sync_paths] == 0} {
    lappend scan_problems "no synchronizer found in the RTL"
}

# First stage register of dop_sync and dop_reset_sync, one bit or a slice
proc is_first_stage {name} {
    global sync_paths
    expr {[regexp {^(.*)\.stage1(\[[0-9]+\])?\$} $name whole path] && $path in $sync_paths}
}

# scan_out gates: the AND that drives each scan_out port, with scan_mode on its other input
set gate_chain {}
set gate_input {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend scan_problems "scan_out\[$chain\] is missing"
        continue
    }
    set net [$bterm getNet]
    set gate ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        set gate $inst
        break
    }
    if {$gate eq "" || ![regexp {^sg13g2_and2_} [[$gate getMaster] getName]]} {
        lappend scan_problems "scan_out\[$chain\] is not driven by an AND"
        continue
    }
    set mode_pins 0
    foreach pin {A B} {
        set input [$gate findITerm $pin]
        if {[$input getNet] ne "NULL" && [source_port [$input getNet]] eq "scan_mode"} {
            incr mode_pins
        }
    }
    if {$mode_pins != 1} {
        lappend scan_problems "the scan_out\[$chain\] gate does not take scan_mode on one input"
    }
    dict set gate_chain [$gate getName] $chain
}

proc drives_load {inst} {
    set output [output_net $inst]
    expr {$output ne "" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1}
}

# Every scan flop, its clock and its scan enable
set scan_flops {}
set plain_flops 0
set spares_in_use {}
foreach inst $cells {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        if {[$inst findITerm SCD] eq "NULL" || ![drives_load $inst]} {
            continue
        }
        lappend spares_in_use [plain_name $inst]
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
            lappend scan_problems "[plain_name $inst] has no scan_en on SCE"
        }
    } elseif {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    lappend scan_problems "$plain_flops flops without scan"
}

# Trace each chain from scan_in to its scan_out gate
set traced {}
set lengths {}
set ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set wanted_clock [expr {$chain == $control_chain ? "c_clk" : "clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set members {}
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend scan_problems "scan_in\[$chain\] is missing"
        dict set traced $chain {}
        continue
    }
    set net [$bterm getNet]
    set closed 0
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            set where [expr {[llength $members] ? "after [plain_name [lindex $members end]]" : "at scan_in\[$chain\]"}]
            lappend scan_problems "chain $chain splits or stops $where ([llength $sinks] scan sinks)"
            break
        }
        lassign [lindex $sinks 0] kind target
        if {$kind eq "gate"} {
            if {$target != $chain} {
                lappend scan_problems "chain $chain ends at scan_out\[$target\]"
            }
            set closed 1
            break
        }
        set name [$target getName]
        if {[dict get $scan_flops $name]} {
            lappend scan_problems "chain $chain reaches [plain_name $target] a second time"
            break
        }
        dict set scan_flops $name 1
        set clock [source_port [[$target findITerm CLK] getNet]]
        if {$clock ne $wanted_clock} {
            lappend scan_problems "chain $chain holds [plain_name $target], clocked from '$clock'"
        }
        lappend members $target
        set q [$target findITerm Q]
        if {[$q getNet] eq "NULL"} {
            lappend scan_problems "chain $chain stops at [plain_name $target], whose Q is open"
            break
        }
        set net [$q getNet]
    }
    dict set traced $chain [lmap inst $members {plain_name $inst}]
    lappend lengths [llength $members]
    if {$closed && [llength $members] && [is_first_stage [plain_name [lindex $members end]]]} {
        lappend scan_problems "chain $chain ends on the synchronizer stage [plain_name [lindex $members end]]"
    }
    lappend ends [expr {[llength $members] ? [plain_name [lindex $members end]] : "-"}]
}

set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    lappend scan_problems "$unchained of [dict size $scan_flops] scan flops are on no chain"
}
set main_lengths [lrange $lengths 0 end-1]
if {[llength $main_lengths] && [tcl::mathfunc::max {*}$main_lengths] - [tcl::mathfunc::min {*}$main_lengths] > 1} {
    lappend scan_problems "chains 0 to 6 differ by more than one flop"
}

# The chain file must list the traced order, since the shift simulation reads it.
if {[catch {open $::env(SCAN_CHAINS)} channel]} {
    lappend scan_problems "no chain file: $channel"
} else {
    gets $channel
    set listed {}
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] chain clock position name
        dict lappend listed $chain $name
    }
    close $channel
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        if {![dict exists $listed $chain] || [dict get $listed $chain] ne [dict get $traced $chain]} {
            lappend scan_problems "chain $chain differs from the chain file"
        }
    }
}

record scan_chains [expr {[llength $scan_problems] == 0}] \
    [expr {[llength $scan_problems] ? [join [lrange $scan_problems 0 5] "; "] \
        : "8 chains of [join $lengths /] flops ([dict size $scan_flops] in all, [llength $spares_in_use] spare flops in use), 0 to 6 on clk, 7 on c_clk, every flop once, no chain ends on one of [llength $sync_paths] synchronizers"}]

# ============================================================================
# Routing layers
# ============================================================================

proc routing_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        return -1
    }
    $layer getRoutingLevel
}

set layer_problems {}
set top_level [routing_level $top_signal_layer]

# Flow setting
set channel [open $::env(FLOW_SETTINGS)]
set settings [read $channel]
close $channel
if {![regexp -line {^\s*set\s+signal_layers\s+(\w+)-(\w+)\s*$} $settings whole lowest highest]} {
    lappend layer_problems "no signal_layers setting in [file tail $::env(FLOW_SETTINGS)]"
    set highest "?"
} else {
    if {[routing_level $lowest] < 1 || [routing_level $highest] < [routing_level $lowest]} {
        lappend layer_problems "signal layers $lowest-$highest are not a routing range"
    }
    if {$highest ne $top_signal_layer} {
        lappend layer_problems "the flow routes signals up to $highest"
    }
}

# Signal ports and any routed signal wire of the layout
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend layer_problems "port [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set high_wires 0
set routed_nets 0
set channel [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*NETS\s} $line]} {
        set in_nets 1
    } elseif {[regexp {^\s*END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach {whole layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} $line] {
            if {[regexp {ROUTED} $whole]} {
                incr routed_nets
            }
            if {[routing_level $layer] > $top_level} {
                incr high_wires
            }
        }
    }
}
close $channel
if {$high_wires} {
    lappend layer_problems "$high_wires signal wire segments above $top_signal_layer"
}
record routing_layers [expr {[llength $layer_problems] == 0}] \
    [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 4] "; "] \
        : "flow signal layers $lowest-$highest, ports at most $top_signal_layer, $routed_nets routed nets, none above $top_signal_layer"}]

# ============================================================================
# Verdict
# ============================================================================

foreach line $results {
    puts $line
}
if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures of [llength $results] items"
    exit 1
}
puts "FLOORPLAN CHECK PASS: [llength $results] items"
exit 0
