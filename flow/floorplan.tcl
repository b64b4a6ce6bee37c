# ----------------------------------------------------------------------------
# floorplan.tcl  Core outline, macro columns, rows and tracks
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl

# Design
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Core size
# ============================================================================

# The netlist after the scan swap (every flop counted at its scan twin's area,
# plus the scan_out gates) and the growth of the later stages must fill the
# frozen core within the utilization band.
set db          [ord::get_db]
set macro_area  0.0
set cell_area   0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] * [$twin getHeight]) / double($dbu * $dbu) - $area}]
    }
}
set gate [$db findMaster $scan_out_gate]
set scan_growth [expr {$scan_growth + $scan_chain_count * [$gate getWidth] * [$gate getHeight] / double($dbu * $dbu)}]

set projected [expr {(($cell_area + $scan_growth) * (1.0 + $layout_growth) + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_band band_low band_high
if {$projected < $band_low || $projected > $band_high} {
    error [format "the netlist would fill %.1f%% of the frozen core (band %.0f%% to %.0f%%): it needs another outline" \
        [expr {100.0 * $projected}] [expr {100.0 * $band_low}] [expr {100.0 * $band_high}]]
}

# Stack check of the arrangement
proc master_um {name side} {
    set master [[ord::get_db] findMaster $name]
    expr {[$master get$side] / double([[ord::get_db_block] getDefUnits])}
}
set sram_height    [master_um RM_IHPSG13_1P_256x64_c2_bm_bist Height]
set buffer_height  [master_um RM_IHPSG13_1P_64x64_c2_bm_bist Height]
set column_width   [master_um RM_IHPSG13_1P_256x64_c2_bm_bist Width]
set bank_width     [master_um RM_IHPSG13_1P_256x48_c2_bm_bist Width]
set channel_height [tcl::mathop::+ {*}[dict values $west_channels]]
set east_minimum   [tcl::mathop::+ {*}[dict values $east_channels]]

switch $floorplan_arrangement {
    columns {
        set west_stack     [expr {6 * $sram_height + $channel_height + 2 * $back_to_back_gap}]
        if {$core_height < $west_stack_min || $core_height < $west_stack} {
            error [format "core height %.1f um is below the west column stack (%.1f um, at least %.1f um): change the floorplan before placement" \
                $core_height $west_stack $west_stack_min]
        }
    }
    south_row {
        # South row with W3 above it, then the west column of four macros with
        # W1 and W2 and one gap, and the east column beside it.
        set west_stack [expr {$sram_height + 4 * $sram_height + $channel_height + $back_to_back_gap}]
        set east_stack [expr {$sram_height + [dict get $west_channels W3] + 4 * $buffer_height + $east_minimum \
                              + $back_to_back_gap}]
        set row_width  [expr {2 * $bank_width + $row_gap}]
        set width_need [expr {max(2 * $column_width + $corridor_min, $row_width)}]
    }
    east_snapshots {
        # Twiddle banks alone in the west column with W2, W3 and one gap; the
        # east column holds the snapshot buffers over the spectrum buffers and
        # the PSF, with W1, E1, E2 and two gaps.
        set west_stack [expr {4 * $sram_height + [dict get $west_channels W2] + [dict get $west_channels W3] \
                              + $back_to_back_gap}]
        set east_stack [expr {2 * $sram_height + 4 * $buffer_height + [dict get $west_channels W1] + $east_minimum \
                              + 2 * $back_to_back_gap}]
        set width_need [expr {$bank_width + $column_width + $corridor_min + [tcl::mathop::+ {*}[dict values $edge_channels]]}]
    }
}
if {$floorplan_arrangement ne "columns"} {
    foreach {column stack} [list west $west_stack east $east_stack] {
        if {$core_height < $stack} {
            error [format "core height %.1f um is below the %s stack of the %s arrangement (%.1f um): change the floorplan before placement" \
                $core_height $column $floorplan_arrangement $stack]
        }
    }
    if {$core_width < $width_need} {
        error [format "core width %.1f um is below the %s arrangement's width (%.1f um): change the floorplan before placement" \
            $core_width $floorplan_arrangement $width_need]
    }
}

set die_width  [expr {$core_width  + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_llx   $core_margin_x
set core_lly   $core_margin_y
set core_urx   [expr {$core_llx + $core_width}]
set core_ury   [expr {$core_lly + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# ============================================================================
# Tracks
# ============================================================================

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach {layer pitch} $top_tracks {
    make_tracks $layer -x_offset [expr {$pitch / 2}] -x_pitch $pitch -y_offset [expr {$pitch / 2}] -y_pitch $pitch
}

# ============================================================================
# Macros
# ============================================================================

proc snap {value pitch origin} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# The macros' pins sit off the track grid whatever the offset, so the lower-left
# corner goes on the site and row grid instead, which keeps every macro's
# straps in the same place relative to the rails.
proc place_sram {inst x y orient} {
    global site_width row_height core_llx core_lly dbu
    set x [snap $x $site_width $core_llx]
    set y [snap $y $row_height $core_lly]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set snapshot0 [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist snapshot0]
set snapshot1 [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist snapshot1]
foreach bank {0 1 2 3} {
    set twiddle$bank [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist bank$bank]
}
foreach buffer {0 1 2} {
    set spectrum$buffer [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist buffer$buffer]
}
set psf [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist psf]

set east_x [snap [expr {$core_urx - [master_um RM_IHPSG13_1P_64x64_c2_bm_bist Width]}] $site_width $core_llx]

switch $floorplan_arrangement {
    columns {
        # West column: the core height above the stack widens the three
        # channels in proportion to their minimums. R0 puts the pin edge
        # south, MX north.
        set spare   [expr {$core_height - $west_stack}]
        set w1      [expr {[dict get $west_channels W1] * (1 + $spare / $channel_height)}]
        set w2      [expr {[dict get $west_channels W2] * (1 + $spare / $channel_height)}]
        set w3      [expr {[dict get $west_channels W3] * (1 + $spare / $channel_height)}]

        set y $core_lly
        place_sram $twiddle3  $core_llx $y MX
        set y [expr {$y + $sram_height + $w3}]
        place_sram $twiddle2  $core_llx $y R0
        set y [expr {$y + $sram_height + $back_to_back_gap}]
        place_sram $twiddle1  $core_llx $y MX
        set y [expr {$y + $sram_height + $w2}]
        place_sram $twiddle0  $core_llx $y R0
        set y [expr {$y + $sram_height + $back_to_back_gap}]
        place_sram $snapshot1 $core_llx $y MX
        set y [expr {$core_ury - $sram_height}]
        place_sram $snapshot0 $core_llx $y R0

        # East column, flush with the east core edge: E2 between spectrum 2
        # and the PSF, E1 between spectrum 0 and spectrum 1.
        set east_channel [expr {($core_height - 4 * $buffer_height - $back_to_back_gap) / 2}]

        set y $core_lly
        place_sram $psf       $east_x $y MX
        set y [expr {$y + $buffer_height + $east_channel}]
        place_sram $spectrum2 $east_x $y R0
        set y [expr {$y + $buffer_height + $back_to_back_gap}]
        place_sram $spectrum1 $east_x $y MX
        set y [expr {$core_ury - $buffer_height}]
        place_sram $spectrum0 $east_x $y R0

        set gap_pairs [list $twiddle2 $twiddle1 $twiddle0 $snapshot1 $spectrum2 $spectrum1]
    }
    south_row {
        # The height above the stack widens W1, W2 and W3 in proportion.
        set spare [expr {$core_height - $west_stack}]
        set w1    [expr {[dict get $west_channels W1] * (1 + $spare / $channel_height)}]
        set w2    [expr {[dict get $west_channels W2] * (1 + $spare / $channel_height)}]
        set w3    [expr {[dict get $west_channels W3] * (1 + $spare / $channel_height)}]

        # South row, centred under the corridor, pin edges north into W3
        set row_x [expr {$core_llx + ($core_width - $row_width) / 2}]
        place_sram $twiddle2 $row_x $core_lly MX
        place_sram $twiddle3 [expr {$row_x + $bank_width + $row_gap}] $core_lly MX

        # Both columns stand on the far side of W3.
        set shelf [expr {$core_lly + $sram_height + $w3}]
        set y $shelf
        place_sram $twiddle1  $core_llx $y MX
        set y [expr {$y + $sram_height + $w2}]
        place_sram $twiddle0  $core_llx $y R0
        set y [expr {$y + $sram_height + $back_to_back_gap}]
        place_sram $snapshot1 $core_llx $y MX
        place_sram $snapshot0 $core_llx [expr {$core_ury - $sram_height}] R0

        set e1 [expr {($core_ury - $shelf - 4 * $buffer_height - $back_to_back_gap) / 2}]
        set e2 $e1
        set y $shelf
        place_sram $psf       $east_x $y MX
        set y [expr {$y + $buffer_height + $e2}]
        place_sram $spectrum2 $east_x $y R0
        set y [expr {$y + $buffer_height + $back_to_back_gap}]
        place_sram $spectrum1 $east_x $y MX
        place_sram $spectrum0 $east_x [expr {$core_ury - $buffer_height}] R0

        set gap_pairs [list $twiddle0 $snapshot1 $spectrum2 $spectrum1]
        set side_gaps [list $twiddle2 $twiddle3]
    }
    east_snapshots {
        # East column, north to south: snapshot 0, W1, snapshot 1, gap,
        # spectrum 0, E1, spectrum 1, gap, spectrum 2, E2, PSF. W1 holds the
        # snapshot capture and write registers alone and keeps its minimum;
        # the height above the stack widens E1 and E2, where the CLEAN
        # datapath stands and which it overflowed into W1 (trial b5).
        set east_spare [expr {$core_height - $east_stack}]
        set w1 [dict get $west_channels W1]
        set e1 [expr {[dict get $east_channels E1] + $east_spare / 2}]
        set e2 [expr {[dict get $east_channels E2] + $east_spare / 2}]

        # West column of twiddle banks. The middle pair stands clear above
        # the east column's middle pair, so that the corridor narrows at one
        # height only: where both stood in at once the transform's writes to
        # the spectrum buffers overflowed it (trial b6). W2 takes the rest.
        set east_middle_top [expr {$core_lly + 3 * $buffer_height + $e2 + $back_to_back_gap}]
        set w3 [expr {max([dict get $west_channels W3], $east_middle_top + $corridor_stagger - $core_lly - $sram_height)}]
        set w2 [expr {$core_height - 4 * $sram_height - $back_to_back_gap - $w3}]
        if {$w2 < [dict get $west_channels W2]} {
            error [format "W2 of the east_snapshots arrangement is %.1f um, below %.0f um" $w2 [dict get $west_channels W2]]
        }

        set y $core_lly
        set w4_x [expr {$core_llx + [dict get $edge_channels W4]}]
        place_sram $twiddle3 $core_llx $y MX
        set y [expr {$y + $sram_height + $w3}]
        place_sram $twiddle2 $w4_x $y R0
        set y [expr {$y + $sram_height + $back_to_back_gap}]
        place_sram $twiddle1 $w4_x $y MX
        place_sram $twiddle0 $core_llx [expr {$core_ury - $sram_height}] R0

        set snapshot_x [snap [expr {$core_urx - $column_width}] $site_width $core_llx]
        set e3_x [expr {$east_x - [dict get $edge_channels E3]}]
        set y $core_lly
        place_sram $psf       $east_x $y MX
        set y [expr {$y + $buffer_height + $e2}]
        place_sram $spectrum2 $e3_x $y R0
        set y [expr {$y + $buffer_height + $back_to_back_gap}]
        place_sram $spectrum1 $e3_x $y MX
        set y [expr {$y + $buffer_height + $e1}]
        place_sram $spectrum0 $east_x $y R0
        set y [expr {$y + $buffer_height + $back_to_back_gap}]
        place_sram $snapshot1 $snapshot_x $y MX
        place_sram $snapshot0 $snapshot_x [expr {$core_ury - $sram_height}] R0

        set gap_pairs [list $twiddle2 $twiddle1 $spectrum2 $spectrum1 $spectrum0 $snapshot1]
    }
}

# ============================================================================
# Rows and keep-outs
# ============================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Back-to-back gaps: no pins face them, so cells there would only crowd the
# straps and the macros' edges.
proc block_gap {lower upper} {
    set low  [[$lower getBBox] yMax]
    set high [[$upper getBBox] yMin]
    set xmin [tcl::mathfunc::min [[$lower getBBox] xMin] [[$upper getBBox] xMin]]
    set xmax [tcl::mathfunc::max [[$lower getBBox] xMax] [[$upper getBBox] xMax]]
    odb::dbBlockage_create [ord::get_db_block] $xmin $low $xmax $high
}
foreach {lower upper} $gap_pairs {
    block_gap $lower $upper
}

# Edge channels of the middle pairs carry routes alone.
if {$floorplan_arrangement eq "east_snapshots"} {
    odb::dbBlockage_create $block [expr {round($core_llx * $dbu)}] [[$twiddle2 getBBox] yMin] \
        [[$twiddle2 getBBox] xMin] [[$twiddle1 getBBox] yMax]
    odb::dbBlockage_create $block [[$spectrum2 getBBox] xMax] [[$spectrum2 getBBox] yMin] \
        [expr {round($core_urx * $dbu)}] [[$spectrum1 getBBox] yMax]
}

# Hot spots of the congestion map keep room for routes.
foreach {x0 y0 x1 y1 density} $hot_spot_blockages {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity $density
}

# Between the banks of the south row, which stand side by side
if {[info exists side_gaps]} {
    lassign $side_gaps west east
    odb::dbBlockage_create $block [[$west getBBox] xMax] [[$west getBBox] yMin] \
        [[$east getBBox] xMin] [[$east getBBox] yMax]
}

# ============================================================================
# Report
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            error "macro [$inst getName] is not placed"
        }
        lappend macros [list [$inst getName] $inst]
    }
}
set macro_count [llength $macros]

set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-28s %12.1f um2" "standard cells" $cell_area]
puts $report [format "%-28s %12.1f um2" "scan growth allowed" $scan_growth]
puts $report [format "%-28s %12.1f um2 (%d)" "macros" $macro_area $macro_count]
puts $report [format "%-28s %12.1f x %.1f um" "core" $core_width $core_height]
puts $report [format "%-28s %12.1f x %.1f um" "die" $die_width $die_height]
puts $report [format "%-28s %12.1f um" "west column stack" $west_stack]
if {$floorplan_arrangement ne "columns"} {
    puts $report [format "%-28s %12s" "arrangement" $floorplan_arrangement]
    puts $report [format "%-28s %12.1f um" "east column stack" $east_stack]
}
puts $report [format "%-28s %12.1f / %.1f / %.1f um" "channels W1 / W2 / W3" $w1 $w2 $w3]
if {$floorplan_arrangement eq "columns"} {
    puts $report [format "%-28s %12.1f um" "channels E1 and E2" $east_channel]
} else {
    puts $report [format "%-28s %12.1f / %.1f um" "channels E1 / E2" $e1 $e2]
}
puts $report [format "%-28s %12.1f %%" "projected final utilization" [expr {100.0 * $projected}]]
puts $report [format "%-28s %12.1f %%" "utilization with scan" \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
foreach entry [lsort -index 0 $macros] {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    puts $report [format "%-36s %-4s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_stage floorplan
