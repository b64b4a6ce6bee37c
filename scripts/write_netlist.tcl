# ----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlists of a placed or routed DEF
# ----------------------------------------------------------------------------

# Layout
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(CHECK_DEF)

# Netlist with scan
write_verilog $::env(NETLIST_FILE)

# Copy without the scan outputs
# The equivalence proof holds scan_en at 0, where scan_out still follows the
# chain ends through scan_mode, so the port goes and its net stays as a wire.
set channel [open $::env(NETLIST_FILE)]
set text [read $channel]
close $channel

set header_edits [regsub {,\s*scan_out\s*\)\s*;} $text {);} text]
set port_edits   [regsub {\n\s*output\s+\[7:0\]\s+scan_out\s*;} $text "\n wire \[7:0\] scan_out;" text]
if {$header_edits != 1 || $port_edits != 1} {
    error "scan_out not found as the last port of the netlist"
}

set channel [open $::env(NETLIST_NOSCAN_FILE) w]
puts -nonewline $channel $text
close $channel
