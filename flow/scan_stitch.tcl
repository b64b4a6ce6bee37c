# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Clock of each scan flop
# ============================================================================

# Follows the clock pin back through clock gates and buffers to a port.
proc clock_port {net} {
    global clock_of_net
    set start $net
    while {1} {
        set name [$net getName]
        if {[info exists clock_of_net($name)]} {
            set port $clock_of_net($name)
            break
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net $name has no driver"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "cannot trace the clock through [$driver getName]"
        }
        set net [$input getNet]
    }
    set clock_of_net([$start getName]) $port
    return $port
}

# Names as the netlist writes them, without the database's escapes
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set scan_masters [dict values $scan_twins]
set flops [dict create clk {} c_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "[$inst getName] is clocked from $port"
    }
    dict lappend flops $port $inst
}

# ============================================================================
# Chain order
# ============================================================================

# Flops are ordered along a serpentine over horizontal bands, so that each
# chain takes one compact stretch of the core.
set band_height 40.0
proc serpentine {insts} {
    global band_height
    set dbu [[ord::get_db_block] getDefUnits]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {lindex $item 3}
}

set main_order    [serpentine [dict get $flops clk]]
set main_chains   [expr {$scan_chain_count - 1}]
set chains        {}
set main_count    [llength $main_order]
for {set chain 0} {$chain < $main_chains} {incr chain} {
    set first [expr {$chain * $main_count / $main_chains}]
    set last  [expr {($chain + 1) * $main_count / $main_chains - 1}]
    lappend chains [list clk [lrange $main_order $first $last]]
}
lappend chains [list c_clk [serpentine [dict get $flops c_clk]]]

# A chain must not end on a synchronizer's first stage, whose output would
# then also reach scan_out: the nearest other flop takes the last place.
set ordered {}
foreach chain $chains {
    lassign $chain clock members
    set tail [expr {[llength $members] - 1}]
    set spare $tail
    while {$spare >= 0 && [regexp $sync_first_stage [plain_name [lindex $members $spare]]]} {
        incr spare -1
    }
    if {$spare < 0} {
        error "a $clock chain holds only synchronizer first stages"
    }
    if {$spare != $tail} {
        set moved   [lindex $members $spare]
        set members [linsert [lreplace $members $spare $spare] end $moved]
    }
    lappend ordered [list $clock $members]
}

# ============================================================================
# Stitching
# ============================================================================

# scan_mode reaches the eight scan_out gates through a buffer of its own, since
# repair leaves a net under case analysis alone and the kit allows a fanout of 8.
set scan_mode_port [[$block findBTerm scan_mode] getNet]
set scan_mode_net  [odb::dbNet_create $block scan_mode_gates]
set mode_buffer    [odb::dbInst_create $block [$db findMaster $scan_mode_buffer] scan_mode_buffer]
[$mode_buffer findITerm A] connect $scan_mode_port
[$mode_buffer findITerm X] connect $scan_mode_net
set gate_master    [$db findMaster $scan_out_gate]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    $iterm getNet
}

set order_file [open $build_dir/scan_chains.tsv w]
puts $order_file "chain\tclock\tposition\tinstance"
set index 0
foreach chain $ordered {
    lassign $chain clock members

    # Scan input to the first flop, then each Q to the next flop's scan data
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set position 0
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        puts $order_file "$index\t$clock\t$position\t[plain_name $inst]"
        incr position
    }

    # scan_out through an AND with scan_mode, in place of the tie-off
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set driving 0
            foreach term [$tie getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    set driving 1
                }
            }
            if {!$driving} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $out_net
    lassign [[lindex $members end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    puts [format "scan chain %d: %-5s %5d flops" $index $clock [llength $members]]
    incr index
}
close $order_file

lassign [[$block findInst scan_out_gate_0] getLocation] x y
$mode_buffer setLocation $x $y
$mode_buffer setPlacementStatus PLACED
