# ----------------------------------------------------------------------------
# pdn.tcl  Power grid: rails, straps and SRAM connections
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
read_stage scan_swap

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Rails and top straps
# ============================================================================

# The grid builder feeds the rails from the first strap layer above them and
# gives up where that layer runs parallel to them, as Metal5 does. The rails
# are therefore tapped straight from TopMetal1, and the Metal5 row straps form
# a grid of their own below.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset [expr {$tm1_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset [expr {$tm2_pitch / 4}] \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Metal5 straps over the rows
# ============================================================================

define_pdn_grid -name rows -voltage_domains CORE

add_pdn_stripe -grid rows -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset

add_pdn_connect -grid rows -layers {Metal5 TopMetal1}

# ============================================================================
# Metal5 straps over the SRAMs
# ============================================================================

# The SRAMs' supply pins run north to south on Metal4, and VDDARRAY! covers
# under 19 um of a 64x64 macro's height, so the Metal5 straps over them are
# dense enough that each pin is crossed by one of its own net.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -offset [expr {$sram_m5_pitch / 4}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Checks
# ============================================================================

set block [ord::get_db_block]

check_supply_pins

# Every Metal4 supply pin of every SRAM has a via to the Metal5 straps above it.
proc metal4_vias {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

set vias [dict create VDD [metal4_vias [$block findNet VDD]] VSS [metal4_vias [$block findNet VSS]]]
set bare_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net_vias [dict get $vias [[$iterm getNet] getName]]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                set joined 0
                foreach via $net_vias {
                    lassign $via x0 y0 x1 y1
                    if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                        set joined 1
                        break
                    }
                }
                if {!$joined} {
                    incr bare_pins
                }
            }
        }
    }
}
if {$bare_pins} {
    error "$bare_pins SRAM supply pin shapes have no via to Metal5"
}

write_stage pdn
