# ----------------------------------------------------------------------------
# views_liberty_check.tcl  Timing view against the ports of the netlist
# ----------------------------------------------------------------------------

set design    digenite_dop
set view_file $::env(VIEW_LIBERTY)

source flow/views_check_record.tcl

# Bits with their directions; a bus is listed by its bits alone.
proc port_bits {ports} {
    set names [lmap port $ports {get_name $port}]
    set bits {}
    foreach port $ports name $names {
        if {[lsearch -glob $names "$name\\\[*"] >= 0} {
            continue
        }
        dict set bits $name [get_property $port direction]
    }
    return $bits
}

# ============================================================================
# Ports of the routed netlist
# ============================================================================

read_liberty $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(SRAM_LIB_DIR)/${master}_typ_1p20V_25C.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
set netlist_bits [port_bits [get_ports *]]

# ============================================================================
# Timing view
# ============================================================================

read_liberty $view_file
set cells [get_lib_cells -quiet */$design]
record [expr {[llength $cells] == 1}] "one cell $design in $view_file, found [llength $cells]"
if {[llength $cells] != 1} {
    puts "LIBERTY CHECK FAIL"
    exit 1
}
set library [get_name [get_property [lindex $cells 0] library]]
set view_bits [port_bits [get_lib_pins $library/$design/*]]

set missing {}
set extra   {}
set turned  {}
dict for {name direction} $netlist_bits {
    if {![dict exists $view_bits $name]} {
        lappend missing $name
    } elseif {[dict get $view_bits $name] ne $direction} {
        lappend turned $name
    }
}
dict for {name direction} $view_bits {
    if {![dict exists $netlist_bits $name]} {
        lappend extra $name
    }
}

record [expr {[dict size $view_bits] == [dict size $netlist_bits]}] \
    "library $library has [dict size $view_bits] port bits, the netlist [dict size $netlist_bits]"
record [expr {![llength $missing]}] "no port of the netlist missing: [lrange $missing 0 9]"
record [expr {![llength $extra]}]   "no port beyond the netlist: [lrange $extra 0 9]"
record [expr {![llength $turned]}]  "every direction as in the netlist: [lrange $turned 0 9]"

set clock_pins [lmap pin [get_lib_pins $library/$design/*] {
    expr {[get_property $pin is_clock] ? [get_name $pin] : [continue]}
}]
record [expr {[lsort $clock_pins] eq {c_clk clk}}] "clock pins clk and c_clk: [lsort $clock_pins]"

if {$failures} {
    puts "LIBERTY CHECK FAIL"
    exit 1
}
puts "LIBERTY CHECK PASS"
