# ----------------------------------------------------------------------------
# pictures.tcl  Labelled pictures of a revision's final layout
# ----------------------------------------------------------------------------

set view       $::env(PICTURE_VIEW)
set def_file   $::env(PICTURE_DEF)
set picture    [file normalize $::env(PICTURE_FILE)]
set resolution $::env(PICTURE_RESOLUTION)
set title      $::env(PICTURE_TITLE)
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

if {$view ni {placement routed changes patch path}} {
    error "PICTURE_VIEW is placement, routed, changes, patch or path, not '$view'"
}

proc require_file {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        error "$file is missing or empty"
    }
}

proc box_centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}

# ============================================================================
# ECO change list
# ============================================================================

# The report opens with its counts, one a line, then names one changed
# instance a line. Every line must be one of these, and every count must
# match its list, so that a changed report format stops the picture.
if {$view eq "changes"} {
    set changes_file $::env(ECO_CHANGES)
    require_file $changes_file

    set counts [dict create]
    set lists  [dict create added {} removed {} resized {} moved {}]
    set report [open $changes_file]
    set line_number 0
    while {[gets $report line] >= 0} {
        incr line_number
        if {[regexp {^(base instances \(no fill\)|added|added delay cells|added buffers|removed|resized|moved|changed)\s{2,}(\d+)$} $line -> key count]} {
            dict set counts $key $count
        } elseif {[regexp {^share of the base\s+[0-9.]+ %} $line]} {
            continue
        } elseif {[regexp {^(added|removed|resized|moved) (\S+)$} $line -> kind name]} {
            dict lappend lists $kind $name
        } else {
            close $report
            error "$changes_file line $line_number is not understood: '$line'"
        }
    }
    close $report

    foreach kind {added removed resized moved changed} {
        if {![dict exists $counts $kind]} {
            error "$changes_file gives no count of $kind instances"
        }
    }
    foreach kind {added removed resized moved} {
        if {[llength [dict get $lists $kind]] != [dict get $counts $kind]} {
            error "$changes_file counts [dict get $counts $kind] $kind instances but lists [llength [dict get $lists $kind]]"
        }
    }
    # The added cells are split into delay cells and buffers by count only.
    if {[dict exists $counts "added delay cells"] || [dict exists $counts "added buffers"]} {
        foreach key {"added delay cells" "added buffers"} {
            if {![dict exists $counts $key]} {
                error "$changes_file gives no count of $key"
            }
        }
        if {[dict get $counts "added delay cells"] + [dict get $counts "added buffers"] != [dict get $counts added]} {
            error "$changes_file splits its [dict get $counts added] added instances into other counts"
        }
    }
    set changed [lsort -unique [concat {*}[dict values $lists]]]
    if {[llength $changed] != [dict get $counts changed]} {
        error "$changes_file counts [dict get $counts changed] changed instances but lists [llength $changed]"
    }
    if {[llength $changed] == 0} {
        error "$changes_file lists no changed instance"
    }
}

# ============================================================================
# Metal-revision patch
# ============================================================================

# The patch plan names the spares in use with their roles, and the net report
# every net that the patch routed. Both must agree on the nets, so that a
# changed plan or report stops the picture.
if {$view eq "patch"} {
    package require json
    set plan_file $::env(PATCH_PLAN)
    set nets_file $::env(PATCH_NETS)
    require_file $plan_file
    require_file $nets_file

    set channel [open $plan_file]
    set plan [json::json2dict [read $channel]]
    close $channel
    foreach key {spares_used new_nets touched_nets} {
        if {![dict exists $plan $key]} {
            error "$plan_file has no $key"
        }
    }

    set patch_nets {}
    set report [open $nets_file]
    gets $report header
    if {![regexp {^net\s+pins\s+length} $header]} {
        close $report
        error "$nets_file does not open with its column heading"
    }
    set line_number 1
    while {[gets $report line] >= 0} {
        incr line_number
        if {![regexp {^(\S+)\s+\d+\s+[0-9.]+$} $line -> net]} {
            close $report
            error "$nets_file line $line_number is not understood: '$line'"
        }
        lappend patch_nets $net
    }
    close $report
    if {[lsort $patch_nets] ne [lsort [dict get $plan touched_nets]]} {
        error "$nets_file and $plan_file name different nets"
    }
    if {[llength $patch_nets] == 0} {
        error "$nets_file lists no net"
    }
}

# ============================================================================
# Timing path
# ============================================================================

# The path file holds a comment line naming the path, then one instance and
# its cell a line, in path order, as the path grouping script writes it.
if {$view eq "path"} {
    set path_file $::env(PICTURE_PATH)
    require_file $path_file
    set path_insts {}
    set path_name ""
    set report [open $path_file]
    set line_number 0
    while {[gets $report line] >= 0} {
        incr line_number
        if {[regexp {^# ([^:]+)} $line -> path_name]} {
            continue
        }
        if {![regexp {^(\S+)\t(\S+)$} $line -> name cell]} {
            close $report
            error "$path_file line $line_number is not understood: '$line'"
        }
        lappend path_insts $name
    }
    close $report
    if {[llength $path_insts] < 2 || $path_name eq ""} {
        error "$path_file names no path"
    }
}

# ============================================================================
# Layout
# ============================================================================

set lef_files [list $platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef]
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend lef_files $kit/sg13g2_sram/lef/$master.lef
}
foreach file [concat $lef_files [list $def_file]] {
    require_file $file
}

foreach file $lef_files {
    read_lef $file
}
read_def $def_file

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM roles
# ============================================================================

# Each macro's role comes from its instance path, which names its memory.
set sram_count 10
set sram_labels {}
set roles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {snapshot(\d)} $name -> index]} {
        set role "Snapshot $index"
    } elseif {[regexp {twiddle.*bank(\d)} $name -> index]} {
        set role "Twiddle bank $index"
    } elseif {[regexp {spectrum.*buffer(\d)} $name -> index]} {
        set role "Spectrum buffer $index"
    } elseif {[regexp {psf} $name]} {
        set role "PSF"
    } else {
        error "macro $name has no known role"
    }
    if {$role in $roles} {
        error "two macros have the role $role"
    }
    lappend roles $role
    lappend sram_labels [box_centre [$inst getBBox]] $role
}
if {[llength $roles] != $sram_count} {
    error "found [llength $roles] SRAMs, not $sram_count"
}

# ============================================================================
# Pin groups
# ============================================================================

# Ports are grouped by the word before their first underscore (s_*, d_*, c_*,
# scan_*), and a group of one port keeps its own name (clk, rst_n).
set groups [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box  [$bterm getBBox]
    set port [regsub {\[\d+\]$} [$bterm getName] {}]
    set distances [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    lassign [box_centre $box] x y
    set along [expr {$edge in {west east} ? $y : $x}]
    set key [list $edge [lindex [split $port _] 0]]
    dict lappend groups $key [list $port $along]
}
if {[dict size $groups] == 0} {
    error "$def_file has no signal pins"
}

# The viewer draws pin markers at a fixed size in pixels, so the labels keep
# clear of them by a distance in pixels.
set pin_text_size 13
set pin_offset    [expr {26 * $resolution}]
set pin_labels    {}
foreach key [dict keys $groups] {
    lassign $key edge prefix
    set ports     [lsort -unique [lmap pin [dict get $groups $key] {lindex $pin 0}]]
    set positions [lsort -real [lmap pin [dict get $groups $key] {lindex $pin 1}]]
    set text      [expr {[llength $ports] == 1 ? [lindex $ports 0] : "${prefix}_*"}]
    set along     [expr {([lindex $positions 0] + [lindex $positions end]) / 2.0}]
    dict lappend pin_labels $edge [list $along $text]
}

# Labels on one edge are pushed apart along it where they would overlap. The
# width of a label is estimated from its character count.
set line_pitch [expr {1.5 * $pin_text_size * $resolution}]
set char_width [expr {0.7 * $pin_text_size * $resolution}]
set pin_label_places {}
dict for {edge labels} $pin_labels {
    set previous_end -1e9
    foreach label [lsort -real -index 0 $labels] {
        lassign $label along text
        set extent [expr {$edge in {west east} ? $line_pitch : ([string length $text] + 2) * $char_width}]
        set along  [expr {max($along, $previous_end + $extent / 2.0)}]
        set previous_end [expr {$along + $extent / 2.0}]
        switch $edge {
            west  { set place [list [expr {[$die xMin] / $dbu - $pin_offset}] $along] ; set anchor "right center" }
            east  { set place [list [expr {[$die xMax] / $dbu + $pin_offset}] $along] ; set anchor "left center" }
            south { set place [list $along [expr {[$die yMin] / $dbu - $pin_offset}]] ; set anchor "top center" }
            north { set place [list $along [expr {[$die yMax] / $dbu + $pin_offset}]] ; set anchor "bottom center" }
        }
        lappend pin_label_places $place $anchor $text
    }
}

# ============================================================================
# Changed cells
# ============================================================================

set marker_colours {added "#ff3030" resized "#ffd000" moved "#00e0ff"}
set markers        {}
set legend         {}
if {$view eq "changes"} {
    # A removed cell is not in the revision's layout, so it has no marker.
    # A cell that is both resized and moved takes the later colour.
    foreach kind {added resized moved} {
        foreach name [dict get $lists $kind] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "$kind instance $name is not in $def_file"
            }
            lappend markers [box_centre [$inst getBBox]] [dict get $marker_colours $kind]
        }
        set text "\u25a0 $kind [dict get $counts $kind]"
        if {$kind eq "added" && [dict exists $counts "added delay cells"]} {
            append text " ([dict get $counts {added delay cells}] delay cells, [dict get $counts {added buffers}] buffers)"
        }
        if {[dict get $counts $kind] > 0} {
            lappend legend [dict get $marker_colours $kind] $text
        }
    }
    if {[dict get $counts removed] > 0} {
        lappend legend white "removed [dict get $counts removed] (not drawn)"
    }
}

# ============================================================================
# Spares in use and patch nets
# ============================================================================

# Each spare in use is marked by its role: the new register, a gate of a
# register's input cone, a buffer that taps an existing net for the cone, a
# buffer that drives a new register's output, or a spare clock gate opened.
set role_colours {register "#ff3030" gate "#ffd000" tap "#00e0ff" drive "#ffffff" opened "#ff8c00"}
set role_names   {register "flops" gate "gates" tap "taps" drive "drive" opened "opened gate"}
set new_net_group       3
set new_net_colour      "#b418b4"
set rerouted_net_group  0
set rerouted_net_colour "#18b418"
if {$view eq "patch"} {
    set role_counts [dict create register 0 gate 0 tap 0 drive 0 opened 0]
    set register_markers {}
    foreach spare [dict get $plan spares_used] {
        set name [dict get $spare instance]
        set role [dict get $spare role]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "spare $name of $plan_file is not in $def_file"
        }
        if {[string match "register *" $role]} {
            set kind register
        } elseif {[string match "*, tap of *" $role]} {
            set kind tap
        } elseif {[string match "drive of *" $role]} {
            set kind drive
        } elseif {[string match "clock gate of *" $role]} {
            set kind opened
        } else {
            set kind gate
        }
        dict incr role_counts $kind
        if {$kind eq "register"} {
            lappend register_markers [box_centre [$inst getBBox]] [dict get $role_colours $kind]
        } else {
            lappend markers [box_centre [$inst getBBox]] [dict get $role_colours $kind]
        }
    }
    lappend markers {*}$register_markers
    dict for {kind count} $role_counts {
        if {$count > 0} {
            lappend legend [dict get $role_colours $kind] "\u25a0 [dict get $role_names $kind] $count"
        }
    }

    # New nets and the existing nets that the patch cut or extended are
    # highlighted in two groups of the viewer. The viewer blends its magenta
    # and green into the shades that the legend gives, as read off a picture.
    set new_nets      {}
    set rerouted_nets {}
    foreach net $patch_nets {
        # A bus bit's name stands in the database with its brackets escaped
        if {[$block findNet $net] eq "NULL"} {
            set net [string map {[ \\[ ] \\]} $net]
        }
        if {[$block findNet $net] eq "NULL"} {
            error "patch net $net is not in $def_file"
        }
        if {$net in [dict get $plan new_nets]} {
            lappend new_nets $net
        } else {
            lappend rerouted_nets $net
        }
    }
    lappend legend $new_net_colour "\u25ac new nets [llength $new_nets]" \
                   $rerouted_net_colour "\u25ac rerouted [llength $rerouted_nets]"
}

# ============================================================================
# Spare groups
# ============================================================================

# The placement pictures mark each spare group at the centre of its cells.
set spare_colour "#30ff60"
if {$view eq "placement"} {
    set spare_sums [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            continue
        }
        lassign [box_centre [$inst getBBox]] x y
        if {[dict exists $spare_sums $group]} {
            lassign [dict get $spare_sums $group] count sum_x sum_y
        } else {
            lassign {0 0.0 0.0} count sum_x sum_y
        }
        dict set spare_sums $group [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
    if {[dict size $spare_sums] == 0} {
        error "$def_file has no spare group"
    }
    dict for {group sums} $spare_sums {
        lassign $sums count sum_x sum_y
        lappend markers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $spare_colour
    }
    lappend legend $spare_colour "\u25a0 spare groups [dict size $spare_sums]"
}

# ============================================================================
# Path cells
# ============================================================================

# Every cell of the path is marked.
set path_colour "#ff3030"
if {$view eq "path"} {
    foreach name $path_insts {
        # The timer prints bus bits plain, and the database keeps them escaped.
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            error "path cell $name is not in $def_file"
        }
        lappend markers [box_centre [$inst getBBox]] $path_colour
    }
    lappend legend $path_colour "\u25a0 $path_name, [llength $path_insts] cells"
}

# ============================================================================
# Clock gates
# ============================================================================

# With PICTURE_CLOCK_GATES naming the gate cell, every gate is marked by its
# kind: a unit's own gate, a register gate from synthesis, or a spare gate.
set gate_cell [expr {[info exists ::env(PICTURE_CLOCK_GATES)] ? $::env(PICTURE_CLOCK_GATES) : ""}]
if {$gate_cell ne ""} {
    set gate_colours {register "#ffd000" unit "#ff3030" spare "#00e0ff"}
    set gate_counts  [dict create register 0 unit 0 spare 0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $gate_cell} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            set kind spare
        } elseif {[string match *.u_cell [$inst getName]]} {
            set kind unit
        } else {
            set kind register
        }
        dict incr gate_counts $kind
        lappend markers [box_centre [$inst getBBox]] [dict get $gate_colours $kind]
    }
    if {[dict get $gate_counts register] == 0} {
        error "$def_file has no register clock gate"
    }
    dict for {kind count} $gate_counts {
        lappend legend [dict get $gate_colours $kind] "\u25a0 $kind gates $count"
    }
}

# ============================================================================
# Picture
# ============================================================================

# The margins around the die hold the pin labels, the title, the legend and
# a scale bar; they are sized in pixels like the text.
set margin_side   [expr {80 * $resolution}]
set margin_bottom [expr {56 * $resolution}]
# The patch and clock gate pictures take their legend on a line of its own
# under the title.
set legend_apart  [expr {$view in {patch path} || $gate_cell ne ""}]
set margin_top    [expr {($legend_apart ? 64 : 36) * $resolution}]
set area [list [expr {[$die xMin] / $dbu - $margin_side}] [expr {[$die yMin] / $dbu - $margin_bottom}] \
               [expr {[$die xMax] / $dbu + $margin_side}] [expr {[$die yMax] / $dbu + $margin_top}]]
set top_line [list [expr {[$die xMin] / $dbu}] [expr {[$die yMax] / $dbu + ($legend_apart ? 0.72 : 0.55) * $margin_top}]]

file delete -force $picture

gui::show {
    foreach control {"Instances/Physical/Fill cell" "Misc/Instances/Names" "Misc/Instances/Pins"} {
        gui::set_display_controls $control visible false
    }

    switch $view {
        placement -
        path {
            # Signal and clock wires are hidden, the supply grid stays. The
            # Metal1 rails are hidden too, because at this scale they would
            # cover every cell; the upper straps are drawn translucent.
            gui::set_display_controls "Shape Types/Routing/*" visible false
            gui::set_display_controls "Layers/Metal1"         visible false
            gui::set_display_controls "Layers/Metal5"         color   "#c0a00060"
            gui::set_display_controls "Layers/TopMetal1"      color   "#40c0ff60"
            gui::set_display_controls "Layers/TopMetal2"      color   "#ff608060"
            set sram_text_colour black
        }
        routed {
            # Signal and clock routing over the cells, without the supply grid
            foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2} {
                gui::set_display_controls $control visible false
            }
            set sram_text_colour black
        }
        changes -
        patch {
            # The routed layout in dark grey, without the supply grid and the
            # cell outlines, so that the markers of the changed cells stand out
            foreach control {Nets/Power Nets/Ground "Instances/StdCells/*"} {
                gui::set_display_controls $control visible false
            }
            gui::set_display_controls "Layers/*" color "#3c3c3c"
            set sram_text_colour white
        }
    }

    # Patch nets
    if {$view eq "patch"} {
        foreach net $rerouted_nets {
            gui::highlight_net $net $rerouted_net_group
        }
        foreach net $new_nets {
            gui::highlight_net $net $new_net_group
        }
    }

    # SRAM roles
    foreach {place role} $sram_labels {
        add_label -position $place -anchor center -color $sram_text_colour -size 15 $role
    }

    # Pin groups
    foreach {place anchor text} $pin_label_places {
        add_label -position $place -anchor $anchor -color white -size $pin_text_size $text
    }

    # Changed cells and spare groups
    # Each marker is a square glyph about 9 pixels wide, far larger than the
    # cell, so that a single buffer shows at the picture's scale.
    set marker_size [expr {$view in {placement path} ? 12 : 7}]
    foreach {place colour} $markers {
        add_label -position $place -anchor center -color $colour -size $marker_size "\u25a0"
    }

    # Title and legend
    set title_char [expr {0.7 * 14 * $resolution}]
    add_label -position $top_line -anchor "left center" -color white -size 14 $title
    set legend_x [expr {[lindex $top_line 0] + ([string length $title] + 4) * $title_char}]
    set legend_y [lindex $top_line 1]
    if {$legend_apart} {
        set legend_x [lindex $top_line 0]
        set legend_y [expr {[$die yMax] / $dbu + 0.3 * $margin_top}]
    }
    foreach {colour text} $legend {
        add_label -position [list $legend_x $legend_y] -anchor "left center" -color $colour -size 14 $text
        set legend_x [expr {$legend_x + ([string length $text] + 2) * $title_char}]
    }

    # Scale bar
    set scale_y [expr {[$die yMin] / $dbu - 0.7 * $margin_bottom}]
    set scale_end [expr {[$die xMin] / $dbu + 500.0}]
    gui::add_ruler [expr {[$die xMin] / $dbu}] $scale_y $scale_end $scale_y ""
    add_label -position [list [expr {$scale_end + 6 * $resolution}] $scale_y] -anchor "left center" -color white \
        -size $pin_text_size "um"

    save_image -resolution $resolution -area $area $picture
} false

# A picture that cannot be written is only a warning of the viewer.
require_file $picture
puts "picture $picture: [file size $picture] bytes"
