# ----------------------------------------------------------------------------
# spare_power.tcl  Spare flop power and their share of clock power
# ----------------------------------------------------------------------------
# Usage: LEVEL=digenite_dop CORNER=typ_1p20V_25C BUILD_ROOT=build REPORT=spare_power.rpt openroad -no_splash -exit scripts/spare_power.tcl

set level      $::env(LEVEL)
set corner     $::env(CORNER)
set build_root $::env(BUILD_ROOT)
set report     $::env(REPORT)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set layout   $build_root/$level/final/final.def
set spef     $build_root/$level/parasitics/parasitics/$corner.spef
set activity $build_root/signoff/$level/activity/activity.tcl
set loads    $build_root/signoff/$level/power/ports.sdc
foreach file [list $layout $spef $activity $loads] {
    if {![file readable $file]} {
        puts "SPARE POWER FAIL: $file is missing"
        exit 1
    }
}

# ============================================================================
# Libraries, layout and sign-off parasitics
# ============================================================================

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $layout
read_spef $spef

# ============================================================================
# Port loads and the workload's activity
# ============================================================================

# No clock is defined, as in sign-off's power check. The activity file sets
# every pin's toggle rate and duty, the clock pins included.
# The activity file fills an array in the sign-off's own namespace.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $loads
namespace eval ::so {}
source $activity

# ============================================================================
# Whole design, as a cross-check against sign-off's total
# ============================================================================

set scene [sta::cmd_scene]
set design_watts 0.0
foreach inst [sta::network_leaf_instances] {
    set design_watts [expr {$design_watts + [lindex [sta::instance_power $inst $scene] 3]}]
}

# ============================================================================
# Spare flops and other spare cells
# ============================================================================

set flops {}
set flop_parts {0.0 0.0 0.0 0.0}
set other_watts 0.0
set other_count 0
foreach inst [get_cells spare_*] {
    set parts [sta::instance_power $inst $scene]
    if {[get_property $inst ref_name] eq "sg13g2_sdfrbpq_1"} {
        lappend flops $inst
        set flop_parts [lmap sum $flop_parts part $parts {expr {$sum + $part}}]
    } else {
        set other_watts [expr {$other_watts + [lindex $parts 3]}]
        incr other_count
    }
}
if {[llength $flops] == 0} {
    puts "SPARE POWER FAIL: no spare flop in $layout"
    exit 1
}

# ============================================================================
# Leaf clock nets, apportioned by pin capacitance
# ============================================================================

# A leaf net's switching power is its driver's, since every leaf driver is a
# one-output buffer. The spare CLK pins take their capacitance's part of it.
set leaf_nets [dict create]
foreach flop $flops {
    set clock_pin [get_pins [get_full_name $flop]/CLK]
    set net [get_nets -of_objects $clock_pin]
    if {$net eq ""} {
        puts "SPARE POWER FAIL: [get_full_name $flop]/CLK is on no net"
        exit 1
    }
    set pin_farads [[$clock_pin liberty_port] capacitance $scene max]
    dict update leaf_nets [get_full_name $net] spare_farads {
        if {![info exists spare_farads]} { set spare_farads 0.0 }
        set spare_farads [expr {$spare_farads + $pin_farads}]
    }
}

set share_watts 0.0
set leaf_watts 0.0
set rows {}
dict for {name spare_farads} $leaf_nets {
    set net [get_nets $name]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "SPARE POWER FAIL: $name has [llength $drivers] drivers"
        exit 1
    }
    set driver [get_cells -of_objects [lindex $drivers 0]]
    if {[llength [get_pins -of_objects $driver -filter "direction == output"]] != 1} {
        puts "SPARE POWER FAIL: the driver of $name has more than one output"
        exit 1
    }
    set net_watts  [lindex [sta::instance_power $driver $scene] 1]
    set net_farads [$net capacitance $scene max]
    set share      [expr {$spare_farads / $net_farads}]
    set share_watts [expr {$share_watts + $share * $net_watts}]
    set leaf_watts  [expr {$leaf_watts + $net_watts}]
    lappend rows [format "%-36s %-18s %7.2f %7.2f %6.1f%% %8.3f %8.3f" $name \
        [get_property $driver ref_name] [expr {$spare_farads * 1e15}] [expr {$net_farads * 1e15}] \
        [expr {$share * 100}] [expr {$net_watts * 1e6}] [expr {$share * $net_watts * 1e6}]]
}

# ============================================================================
# Report
# ============================================================================

lassign $flop_parts internal switching leakage total
set channel [open $report w]
foreach line [list \
    "level $level, corner $corner, layout $layout" \
    "activity $activity" \
    [format "design total                     %9.4f mW" [expr {$design_watts * 1e3}]] \
    [format "spare flops                      %9d" [llength $flops]] \
    [format "spare flops, internal            %9.2f uW" [expr {$internal * 1e6}]] \
    [format "spare flops, switching           %9.2f uW" [expr {$switching * 1e6}]] \
    [format "spare flops, leakage             %9.2f uW" [expr {$leakage * 1e6}]] \
    [format "spare flops, instance total      %9.2f uW" [expr {$total * 1e6}]] \
    [format "other spare cells (%4d), total  %9.2f uW" $other_count [expr {$other_watts * 1e6}]] \
    [format "leaf nets with a spare flop      %9d" [dict size $leaf_nets]] \
    [format "those nets, switching            %9.2f uW" [expr {$leaf_watts * 1e6}]] \
    [format "spare share of it (estimate)     %9.2f uW" [expr {$share_watts * 1e6}]] \
    [format "spare flops with share           %9.2f uW" [expr {($total + $share_watts) * 1e6}]] \
    "" \
    [format "%-36s %-18s %7s %7s %7s %8s %8s" net driver "pin fF" "net fF" share "net uW" "spare uW"]] {
    puts $channel $line
    puts $line
}
foreach row $rows {
    puts $channel $row
}
close $channel
puts "SPARE POWER DONE: $report"
