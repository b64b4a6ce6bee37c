# ----------------------------------------------------------------------------
# views_lef_check.tcl  Abstract against the outline and pins
# ----------------------------------------------------------------------------

set design         digenite_dop
set signal_count   219
set pin_layers     {Metal2 Metal3}
set supply_layer   TopMetal2
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

source flow/views_check_record.tcl

proc pin_layers {mterm} {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# ============================================================================
# Outline of the final layout
# ============================================================================

set channel [open $::env(VIEW_DEF)]
set units 0
set die {}
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
        break
    }
}
close $channel
if {$die eq ""} {
    puts "FAIL no DIEAREA in $::env(VIEW_DEF)"
    puts "LEF CHECK FAIL"
    exit 1
}

# ============================================================================
# Abstract
# ============================================================================

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $design]
record [expr {$master ne "NULL"}] "macro $design in $::env(VIEW_LEF)"
if {$master eq "NULL"} {
    puts "LEF CHECK FAIL"
    exit 1
}

set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "size %.2f x %.2f um, class %s" $width $height [$master getType]]
record [expr {[$master getType] eq "BLOCK"}] "class BLOCK"
record [expr {abs($width - [lindex $die 0]) < 0.001 && abs($height - [lindex $die 1]) < 0.001}] \
    [format "size equals the die of the final layout, %.2f x %.2f um" {*}$die]

# ============================================================================
# Pins
# ============================================================================

set signals  0
set off_layer {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers [pin_layers $mterm]
    switch [$mterm getSigType] {
        SIGNAL {
            incr signals
            set others [lmap layer $layers {expr {$layer in $pin_layers ? [continue] : $layer}}]
            if {![llength $layers] || [llength $others]} {
                lappend off_layer $name
            }
        }
        POWER - GROUND {
            dict set supplies $name [list [$mterm getSigType] $layers]
        }
        default {
            lappend off_layer $name
        }
    }
}
puts "signal pins $signals, supply pins [dict keys $supplies]"
record [expr {$signals == $signal_count}] "$signal_count signal pins, found $signals"
record [expr {![llength $off_layer]}] "every signal pin on $pin_layers: [lrange $off_layer 0 9]"
foreach {name type} {VDD POWER VSS GROUND} {
    set found [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {}}]
    record [expr {$found eq [list $type $supply_layer]}] "$name is $type on $supply_layer: $found"
}

# ============================================================================
# Obstructions
# ============================================================================

set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
set open_layers [lmap layer $blocked_layers {expr {$layer in $obstructed ? [continue] : $layer}}]
record [expr {![llength $open_layers]}] "obstructions on $blocked_layers, none on: $open_layers"

if {$failures} {
    puts "LEF CHECK FAIL"
    exit 1
}
puts "LEF CHECK PASS"
