# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ============================================================================
# Logic density
# ============================================================================

# Placed standard cells, counted in square bins with their centroid
set bins [dict create]
set logic_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set key [list [expr {int($x / $spare_bin)}] [expr {int($y / $spare_bin)}]]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] weight sum_x sum_y
    } else {
        lassign {0 0.0 0.0} weight sum_x sum_y
    }
    dict set bins $key [list [incr weight] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    incr logic_count
}
set points {}
dict for {key value} $bins {
    lassign $value weight sum_x sum_y
    lappend points [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}] $weight]
}

proc nearest {x y centers} {
    set best_index -1
    set best 1e30
    set index 0
    foreach center $centers {
        lassign $center cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best} {
            set best $distance
            set best_index $index
        }
        incr index
    }
    return [list $best_index $best]
}

# ============================================================================
# Group sites
# ============================================================================

# One group per spare_logic_per_group cells, by weighted k-means over the
# bins, so that the groups follow the cells' density. Seeds are drawn
# deterministically: the heaviest bin first, then the bin of most weight
# times squared distance to the seeds so far.
set group_count [expr {max(1, int(round(double($logic_count) / $spare_logic_per_group)))}]
set centers [list [lrange [lindex [lsort -real -decreasing -index 2 $points] 0] 0 1]]
while {[llength $centers] < $group_count} {
    set best_score -1
    foreach point $points {
        lassign $point x y weight
        set distance [lindex [nearest $x $y $centers] 1]
        set score [expr {$weight * $distance * $distance}]
        if {$score > $best_score} {
            set best_score $score
            set best [list $x $y]
        }
    }
    lappend centers $best
}

for {set round 0} {$round < $spare_kmeans_rounds} {incr round} {
    set sums [lrepeat [llength $centers] {0.0 0.0 0.0}]
    foreach point $points {
        lassign $point x y weight
        set index [lindex [nearest $x $y $centers] 0]
        lassign [lindex $sums $index] sum_weight sum_x sum_y
        lset sums $index [list [expr {$sum_weight + $weight}] [expr {$sum_x + $weight * $x}] \
            [expr {$sum_y + $weight * $y}]]
    }
    set moved {}
    foreach center $centers sum $sums {
        lassign $sum sum_weight sum_x sum_y
        if {$sum_weight > 0} {
            lappend moved [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
        } else {
            lappend moved $center
        }
    }
    set centers $moved
}

# Rows of one group, the ties at the end of the last one
set tie_count [expr {int(ceil(double($spare_low_inputs) / $tie_fanout)) + 1}]
set rows $spare_rows
lset rows end [concat [lindex $rows end] [lrepeat [expr {$tie_count - 1}] $tie_low] [list $tie_high]]
set group_width 0.0
foreach row $rows {
    set width 0.0
    foreach master_name $row {
        set width [expr {$width + [[$db findMaster $master_name] getWidth] / double($dbu)}]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $rows] * $row_height}]

# Sites stay clear of the macros with their halos, the blockages between
# macro backs and the clock trunk's L, each widened by half a group, and
# within the core.
set half_width  [expr {$group_width / 2.0}]
set half_height [expr {$group_height / 2.0}]
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] / double($dbu) - $macro_halo - $half_width}] \
            [expr {[$box yMin] / double($dbu) - $macro_halo - $half_height}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo + $half_width}] \
            [expr {[$box yMax] / double($dbu) + $macro_halo + $half_height}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    lappend keep_out [list [expr {[$box xMin] / double($dbu) - $half_width}] \
        [expr {[$box yMin] / double($dbu) - $half_height}] \
        [expr {[$box xMax] / double($dbu) + $half_width}] [expr {[$box yMax] / double($dbu) + $half_height}]]
}
lassign [trunk_corners] start_x pin_y middle_x middle_y
set clear_x [expr {$spare_trunk_clearance + $half_width}]
set clear_y [expr {$spare_trunk_clearance + $half_height}]
lappend keep_out [list [expr {$start_x - $clear_x}] [expr {$pin_y - $clear_y}] \
    [expr {$middle_x + $clear_x}] [expr {$pin_y + $clear_y}]]
lappend keep_out [list [expr {$middle_x - $clear_x}] [expr {$pin_y - $clear_y}] \
    [expr {$middle_x + $clear_x}] [expr {$middle_y + $clear_y}]]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu) + $half_width}] \
    [expr {[$core yMin] / double($dbu) + $half_height}] \
    [expr {[$core xMax] / double($dbu) - $half_width}] [expr {[$core yMax] / double($dbu) - $half_height}]]

# A site inside a keep-out goes to the nearest of its edges that leads out of
# every keep-out and stays in the core.
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}
proc free_site {x y} {
    global keep_out core_box
    lassign $core_box x0 y0 x1 y1
    set x [expr {min(max($x, $x0), $x1)}]
    set y [expr {min(max($y, $y0), $y1)}]
    set candidates [list [list $x $y]]
    foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        foreach candidate $candidates {
            lassign $candidate cx cy
            if {[inside $cx $cy $box]} {
                lappend candidates [list [expr {$bx0 - 0.5}] $cy] [list [expr {$bx1 + 0.5}] $cy] \
                    [list $cx [expr {$by0 - 0.5}]] [list $cx [expr {$by1 + 0.5}]]
            }
        }
    }
    set best ""
    set best_distance 1e30
    foreach candidate $candidates {
        lassign $candidate cx cy
        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} {
            continue
        }
        set blocked 0
        foreach box $keep_out {
            if {[inside $cx $cy $box]} {
                set blocked 1
                break
            }
        }
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {!$blocked && $distance < $best_distance} {
            set best [list $cx $cy]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free site for a spare group near [format {%.1f %.1f} $x $y]"
    }
    return $best
}

# Bins that hold row sites but no placed cell. The later stages add cells
# wherever the rows have room, the routing stage's repairs among them, so
# these bins need a group within reach as much as the bins of the cells do.
set row_bins [dict create]
set row_step [expr {$spare_bin / 4.0}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / double($dbu) + $row_step / 2.0}]} {$x < [$box xMax] / double($dbu)} \
        {set x [expr {$x + $row_step}]} {
        set key [list [expr {int($x / $spare_bin)}] [expr {int($y / $spare_bin)}]]
        if {[dict exists $bins $key]} {
            continue
        }
        if {[dict exists $row_bins $key]} {
            lassign [dict get $row_bins $key] count sum_x sum_y
        } else {
            lassign {0 0.0 0.0} count sum_x sum_y
        }
        dict set row_bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
}
set row_points {}
dict for {key value} $row_bins {
    lassign $value count sum_x sum_y
    lappend row_points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] 0]
}

# Every bin, of cells or of empty rows, within the site reach of a group,
# less half the bin's diagonal. Where one is not, a group goes to the
# heaviest bin left out, and among bins of equal weight (the empty ones) to
# the one farthest from the groups, until none is.
set bin_reach [expr {$spare_site_reach - $spare_bin / sqrt(2.0)}]
set centers [lmap center $centers {free_site {*}$center}]
set reach_groups 0
set row_groups 0
while {1} {
    set uncovered {}
    foreach point [concat $points $row_points] {
        lassign $point x y weight
        set distance [lindex [nearest $x $y $centers] 1]
        if {$distance > $bin_reach} {
            lappend uncovered [list $x $y $weight $distance]
        }
    }
    if {![llength $uncovered]} {
        break
    }
    set chosen [lindex [lsort -integer -decreasing -index 2 [lsort -real -decreasing -index 3 $uncovered]] 0]
    set site [free_site {*}[lrange $chosen 0 1]]
    if {[lindex [nearest {*}$site $centers] 1] < 1.0} {
        error "a spare group cannot reach the rows near [format {%.1f %.1f} {*}$site]"
    }
    lappend centers $site
    if {[lindex $chosen 2] > 0} {
        incr reach_groups
    } else {
        incr row_groups
    }
}

# Groups are numbered in bands of rows from the south, west to east in each.
set centers [lsort -command {apply {{a b} {
    set band_a [expr {int([lindex $a 1] / 200.0)}]
    set band_b [expr {int([lindex $b 1] / 200.0)}]
    if {$band_a != $band_b} {
        return [expr {$band_a - $band_b}]
    }
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
}}} $centers]

# ============================================================================
# Groups
# ============================================================================

set clock_net   [[$block findBTerm clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
set spare_insts {}
set spare_flops {}
set spare_gates {}
set spare_ties {}
set group 0
foreach center $centers {
    lassign $center cx cy
    set tag [format "%s%02d" $spare_prefix $group]
    set counts [dict create]
    set low_pins {}
    set high_pins {}
    set row_index 0
    set ties {}
    set group_clock $clock_net

    # Rows of the group around its site; legalization puts them on the rows.
    foreach row $rows {
        set width 0.0
        foreach master_name $row {
            set width [expr {$width + [[$db findMaster $master_name] getWidth] / double($dbu)}]
        }
        set x [expr {$cx - $width / 2.0}]
        set y [expr {$cy + ($row_index - [llength $rows] / 2.0) * $row_height}]
        foreach master_name $row {
            set master [$db findMaster $master_name]
            set kind [string map {sg13g2_ {}} $master_name]
            dict incr counts $kind
            set inst [odb::dbInst_create $block $master ${tag}_${kind}_[expr {[dict get $counts $kind] - 1}]]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth] / double($dbu)}]
            if {$master_name in [list $tie_low $tie_high]} {
                lappend ties $inst
                lappend spare_ties $inst
                continue
            }
            lappend spare_insts $inst
            if {$master_name eq $spare_clock_gate} {
                set group_clock [odb::dbNet_create $block ${tag}_gated_clk]
                [$inst findITerm GCLK] connect $group_clock
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm $clock_gate_test_pin] connect $scan_en_net
                lappend low_pins [$inst findITerm GATE]
                lappend spare_gates $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch -- [[$iterm getMTerm] getName] {
                    CLK     { $iterm connect $group_clock; lappend spare_flops $inst }
                    RESET_B { lappend high_pins $iterm }
                    default { lappend low_pins $iterm }
                }
            }
        }
        incr row_index
    }
    if {[llength $low_pins] != $spare_low_inputs} {
        error "$tag has [llength $low_pins] inputs to tie low, the settings say $spare_low_inputs"
    }

    # Ties, each within the library's fanout limit
    set tie_index 0
    foreach tie $ties {
        set high [expr {[[$tie getMaster] getName] eq $tie_high}]
        set net [odb::dbNet_create $block ${tag}_[expr {$high ? "high" : "low"}]_net_$tie_index]
        foreach output [$tie getITerms] {
            if {[$output isOutputSignal]} {
                $output connect $net
            }
        }
        if {$high} {
            set members $high_pins
        } else {
            set members [lrange $low_pins [expr {$tie_index * $tie_fanout}] \
                [expr {($tie_index + 1) * $tie_fanout - 1}]]
        }
        foreach iterm $members {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        $tie setDoNotTouch 1
        incr tie_index
    }
    incr group
}

# Gates are held from here on. The flops and spare clock gates stay free until
# the tree is built, because the tree builder must connect their clock pins.
foreach inst $spare_insts {
    if {$inst ni $spare_flops && $inst ni $spare_gates} {
        $inst setDoNotTouch 1
    }
}
puts "spare cells: $group groups for $logic_count cells ($group_count by density, $reach_groups for the cells' reach,\
    $row_groups for the reach of empty rows),\
    [llength $spare_insts] cells and [expr {$group * $tie_count}] ties"
