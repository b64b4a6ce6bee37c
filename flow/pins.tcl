# ----------------------------------------------------------------------------
# pins.tcl  Port placement by interface and edge
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
read_stage floorplan

set block [ord::get_db_block]

proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return $names
}

proc edge_um {inst side} {
    expr {[[$inst getBBox] $side] / double([[ord::get_db_block] getDefUnits])}
}

set snapshot0 [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist snapshot0]
set snapshot1 [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist snapshot1]
set twiddle0  [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist bank0]
set twiddle1  [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist bank1]
set twiddle2  [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist bank2]
set twiddle3  [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist bank3]
set spectrum0 [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist buffer0]
set spectrum1 [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist buffer1]
set spectrum2 [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist buffer2]
set psf       [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist psf]

# ============================================================================
# Main clock and reset (west edge, channel W3)
# ============================================================================

# Twiddle bank 3 covers the southwest corner, so clk enters just above it, at
# the floor of channel W3, where the first buffer of the tree can sit at the pin.
set w3_floor [expr {[edge_um $twiddle3 yMax] + $macro_halo}]
set pin_x    [expr {[lindex $pin_size_h 0] / 2}]
foreach {port offset} [list clk $clk_pin_offset rst_n $rst_pin_offset] {
    set pin_y [expr {round(($w3_floor + $offset) / $track_pitch_y) * $track_pitch_y}]
    place_pin -pin_name $port -layer $pin_layer_h -pin_size $pin_size_h -location [list $pin_x $pin_y]
}

# ============================================================================
# Samples (west edge, channel W1, or W2 where the snapshots stand east)
# ============================================================================

if {$floorplan_arrangement eq "east_snapshots"} {
    set w1_low  [expr {[edge_um $twiddle1 yMax] + $macro_halo}]
    set w1_high [expr {[edge_um $twiddle0 yMin] - $macro_halo}]
} else {
    set w1_low  [expr {[edge_um $snapshot1 yMax] + $macro_halo}]
    set w1_high [expr {[edge_um $snapshot0 yMin] - $macro_halo}]
}
set_io_pin_constraint -pin_names [ports_like {^s_}] -region [format "left:%.2f-%.2f" $w1_low $w1_high]

# ============================================================================
# Detections (east edge, channels E1 and E2)
# ============================================================================

set e1_low  [expr {[edge_um $spectrum1 yMax] + $macro_halo}]
set e1_high [expr {[edge_um $spectrum0 yMin] - $macro_halo}]
set e2_low  [expr {[edge_um $psf yMax] + $macro_halo}]
set e2_high [expr {[edge_um $spectrum2 yMin] - $macro_halo}]
# The compact outline's E2 is too shallow for a second group of pins beside
# the CLEAN datapath, whose routes then crowd the east edge past spectrum
# buffers 1 and 2: every detection pin faces E1 there.
if {$floorplan_arrangement eq "columns"} {
    set_io_pin_constraint -pin_names [ports_like {^(d_valid|d_ready|d_data\[(3[2-9]|[45][0-9]|6[0-3])\])$}] \
        -region [format "right:%.2f-%.2f" $e1_low $e1_high]
    set_io_pin_constraint -pin_names [ports_like {^d_data\[([0-9]|[12][0-9]|3[01])\]$}] \
        -region [format "right:%.2f-%.2f" $e2_low $e2_high]
} else {
    set_io_pin_constraint -pin_names [ports_like {^d_}] -region [format "right:%.2f-%.2f" $e1_low $e1_high]
}

# ============================================================================
# Control port (south edge, corridor) and scan ports (south edge, below W3)
# ============================================================================

switch $floorplan_arrangement {
    columns {
        set corridor_west [expr {[edge_um $snapshot0 xMax] + $macro_halo}]
        set corridor_east [expr {[edge_um $psf xMin] - $macro_halo}]
        set_io_pin_constraint -pin_names [ports_like {^c_}] \
            -region [format "bottom:%.2f-%.2f" $corridor_west $corridor_east]

        set scan_west [expr {[edge_um $twiddle3 xMax] + $macro_halo}]
        set_io_pin_constraint -pin_names [ports_like {^scan_}] \
            -region [format "bottom:%.2f-%.2f" $scan_west $corridor_west]
    }
    south_row {
        # The south row covers the middle of the edge: the control port takes
        # the free stretch under the east column, scan the one under the west.
        set core_east [expr {[edge_um $psf xMax] - $macro_halo}]
        set_io_pin_constraint -pin_names [ports_like {^c_}] \
            -region [format "bottom:%.2f-%.2f" [expr {[edge_um $twiddle3 xMax] + $macro_halo}] $core_east]
        set_io_pin_constraint -pin_names [ports_like {^scan_}] \
            -region [format "bottom:%.2f-%.2f" [expr {$clk_corner_clearance}] \
                [expr {[edge_um $twiddle2 xMin] - $macro_halo}]]
    }
    east_snapshots {
        # Scan in the west part of the corridor's south end, the control port
        # in the east part.
        set corridor_west [expr {[edge_um $twiddle3 xMax] + $macro_halo}]
        set corridor_east [expr {[edge_um $psf xMin] - $macro_halo}]
        set split [expr {$corridor_west + ($corridor_east - $corridor_west) / 3}]
        set_io_pin_constraint -pin_names [ports_like {^scan_}] \
            -region [format "bottom:%.2f-%.2f" $corridor_west $split]
        set_io_pin_constraint -pin_names [ports_like {^c_}] \
            -region [format "bottom:%.2f-%.2f" $split $corridor_east]
    }
}

# ============================================================================
# Placement
# ============================================================================

# With PIN_REFERENCE_DEF set, every signal pin takes the shape and place that
# it has in that layout, so that a level laid out anew keeps another level's
# pins and pin order. The constraints above then only guard the edges.
if {$pin_reference_def eq ""} {
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 20
} else {
    set dbu [$block getDefUnits]
    set reference [open $pin_reference_def]
    set text [read $reference]
    close $reference
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
        error "$pin_reference_def has no PINS section"
    }
    set copied 0
    foreach statement [split $pins ";"] {
        if {![regexp {^\s*- (\S+) \+ NET \S+} $statement -> name] || [regexp {\+ USE (POWER|GROUND)} $statement]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x0 y0 x1 y1]
            || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\M} $statement -> x y]} {
            error "pin $name of $pin_reference_def has no single shape in orientation N"
        }
        set name [string map {\\ {}} $name]
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin $name of $pin_reference_def is not a port of this netlist"
        }
        set centre [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]]
        set size   [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
        incr copied
    }
    if {$copied != [llength [lmap bterm [$block getBTerms] {expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]} {
        error "$copied pins copied from $pin_reference_def, which leaves ports of this netlist unplaced"
    }
    puts "pins copied from $pin_reference_def: $copied"
}

# Every port must sit on its interface's edge.
set edges {^clk$ left ^rst_n$ left ^s_ left ^d_ right ^c_ bottom ^scan_ bottom}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side left
    } elseif {[$box xMax] >= [$die xMax]} {
        set side right
    } elseif {[$box yMin] <= [$die yMin]} {
        set side bottom
    } else {
        set side top
    }
    foreach {pattern wanted} $edges {
        if {[regexp $pattern [$bterm getName]] && $side ne $wanted} {
            error "port [$bterm getName] is on the $side edge, not $wanted"
        }
    }
}

write_stage pins
