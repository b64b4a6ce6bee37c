# ----------------------------------------------------------------------------
# settings.tcl  Layout settings by flow stage
# ----------------------------------------------------------------------------

set design      digenite_dop
set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $report_dir

set_thread_count $::env(THREADS)

# A level's own setting from the environment, or the released levels' value
proc level_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ============================================================================
# Views
# ============================================================================

# The sign-off checks read the layout with the flow platform's technology and
# cell LEFs, whose top via rules differ in name from the kit's own LEF.
set platform_lef   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef       $platform_lef/sg13g2_tech.lef
set cell_lef       $platform_lef/sg13g2_stdcell.lef
set sram_masters   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Every stage times with the Liberty that sign-off reads (see the Makefile):
# the flow platform's standard cells and the kit's SRAMs.
set stdcell_libs   $::env(STDCELL_LIB_DIR)
set sram_libs      $::env(SRAM_LIB_DIR)
set slow_libs      [list $stdcell_libs/sg13g2_stdcell_slow_1p08V_125C.lib]
set typ_libs       [list $stdcell_libs/sg13g2_stdcell_typ_1p20V_25C.lib]
set fast_libs      [list $stdcell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs $sram_libs/${master}_slow_1p08V_125C.lib
    lappend typ_libs  $sram_libs/${master}_typ_1p20V_25C.lib
    lappend fast_libs $sram_libs/${master}_fast_1p32V_m55C.lib
}

set func_sdc       $::env(FUNC_SDC)
set shift_sdc      $::env(SHIFT_SDC)
set rules_sdc      $::env(RULES_SDC)
set wire_rc_file   $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Outline frozen at RTL freeze (run r11, 53.9% on the final layout). The
# floorplan stops when the netlist, grown as below, would fill it outside the
# band, since that netlist needs another outline. A level with an outline of
# its own gives its core in whole sites and rows (CORE_WIDTH, CORE_HEIGHT).
set core_width         [level_setting CORE_WIDTH 2056.8]
set core_height        [level_setting CORE_HEIGHT 1285.2]
# The low-power revision keeps the B stepping's outline with a netlist that
# clock gates made smaller, so UTILIZATION_BAND may lower the band's floor.
set utilization_band   [level_setting UTILIZATION_BAND {0.52 0.56}]

# The clock tree, port buffers and timing and hold repair add about 10% to the
# standard-cell area after the scan swap (run r06).
set layout_growth      0.08
set core_margin_x      9.60
set core_margin_y      7.56
set site_name          CoreSite
set site_width         0.48
set row_height         3.78

# Macro arrangement (FLOORPLAN_ARRANGEMENT): columns is the B stepping's two
# columns; south_row takes twiddle banks 2 and 3 out of the west column into
# a row along the south edge under the corridor; east_snapshots moves the
# snapshot buffers to the north of the east column.
set floorplan_arrangement [level_setting FLOORPLAN_ARRANGEMENT columns]
if {$floorplan_arrangement ni {columns south_row east_snapshots}} {
    error "FLOORPLAN_ARRANGEMENT is columns, south_row or east_snapshots, not '$floorplan_arrangement'"
}

# West column stack, north to south, with the channel minimums of the plan.
set west_channels      {W1 90.0 W2 150.0 W3 150.0}
set back_to_back_gap   20.0
set west_stack_min     1150.0

# Channel minimums of the arrangements drawn for the compact outline: E1 and
# E2 hold the CLEAN datapath, the corridor the control block and the spectrum
# write path, and the two banks of the south row stand a gap apart.
set east_channels      {E1 90.0 E2 90.0}
set corridor_min       150.0
set row_gap            20.0

# With the snapshots in the east column, the middle pair of each column
# stands back from the core edge, so that routes between its two channels
# (E1 and E2 of the CLEAN datapath, W2 and W3 of the twiddle banks) have a
# way round it at the edge as well as through the corridor. No cell is placed
# there. At 60 and 40 um both overflowed on vertical tracks alone (trial b4).
set edge_channels      {E3 100.0 W4 80.0}

# The two middle pairs stand this far apart in height. At 60 um the overflow
# between their facing corners grew from 398 to 1,243 tracks (trials b7, b8).
set corridor_stagger   20.0

# Macros on either side of the corridor, which the trunk climbs
set corridor_roles [dict get {
    columns        {snapshot0 psf}
    south_row      {snapshot0 psf}
    east_snapshots {bank0 psf}
} $floorplan_arrangement]

# Rows stop this far from every macro edge; gaps between macro backs are blocked whole.
set macro_halo         5.0

# Tracks on the cell grid, Metal1 to Metal5; top metals keep their own pitch.
set track_pitch_x      0.48
set track_pitch_y      0.42
set top_tracks         {TopMetal1 2.28 TopMetal2 4.0}

# Scan twin of each flop that synthesis may use.
set scan_twins {
    sg13g2_dfrbpq_1    sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2    sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1     sg13g2_sdfrbp_1
    sg13g2_dfrbp_2     sg13g2_sdfrbp_2
}
set scan_out_gate      sg13g2_and2_1
set clock_gate_cell    sg13g2_slgcp_1
set clock_gate_test_pin SCE
set tie_high           sg13g2_tiehi
set tie_low            sg13g2_tielo
set tie_fanout         8
set tie_square         40.0
set scan_mode_buffer   sg13g2_buf_2

# ============================================================================
# Pins
# ============================================================================

set pin_layer_h        Metal3
set pin_reference_def  [level_setting PIN_REFERENCE_DEF ""]
set pin_layer_v        Metal2
set pin_size_h         {0.72 0.20}

# clk and rst_n above the floor of channel W3
set clk_pin_offset     4.0
set rst_pin_offset     14.0
# Scan pins of the south row arrangement stay this far east of the corner.
set clk_corner_clearance 30.0

# ============================================================================
# Power grid
# ============================================================================

set rail_width         0.44
# Metal5 straps lie between two rails, so a strap never blocks the via stack
# from a rail of the other net: pitch of ten rows, each strap centred mid-row.
set m5_width           2.0
set m5_pitch           37.8
set m5_offset          [expr {2.5 * $row_height - $m5_width / 2}]
set sram_m5_width      2.0
set sram_m5_pitch      15.0
set tm1_width          4.0
set tm1_pitch          75.0
set tm2_width          4.0
set tm2_pitch          75.0

# ============================================================================
# Placement and scan
# ============================================================================

# A level in a smaller outline fills more of the free rows (PLACE_DENSITY).
set place_density      [level_setting PLACE_DENSITY 0.62]

# Partial placement blockages over the hot spots of a level's congestion map,
# each as x0 y0 x1 y1 in um on the die and the highest cell density in percent
# (HOT_SPOT_BLOCKAGES).
set hot_spot_blockages [level_setting HOT_SPOT_BLOCKAGES ""]

# PLACE_DESIGN_RULES=1 repairs slew to the specification's transition limit
# at placement already, so that a long net out of a small flop is buffered
# before the placed slack is judged.
set place_design_rules [level_setting PLACE_DESIGN_RULES 0]

# Setup repair at placement aims at met timing on ideal clocks. A level whose
# path analysis screens ideas on placed slack aims its repair at that screen
# (PLACE_SETUP_MARGIN).
set place_setup_margin [level_setting PLACE_SETUP_MARGIN 0.0]

# Capture registers found behind their SRAM go this far in front of its pin edge.
set capture_offset     12.0

# Timing-driven placement runs with the scan flops already in; the swap by
# database edit has not upset it on this kit.
set timing_driven      1

# Repair sizes and buffers only; flops and clock gates stay as placed.
set repair_dont_use    {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_df*}
set scan_chain_count   8
set port_buffer        sg13g2_buf_2
set sync_first_stage   {\.stage1(\[[0-9]+\])?\$}

# ============================================================================
# Spare cells
# ============================================================================

# Rows of one group. Every input is tied low but the flops' RESET_B, which is
# tied high, and the flops' CLK, which joins the clock tree as a leaf.
set spare_prefix           spare_
set spare_rows {
    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1}
    {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
     sg13g2_xor2_1 sg13g2_xnor2_1}
    {sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4}
}
set spare_low_inputs       32

# SPARE_CLOCK_GATE puts each group's flops behind a clock gate of that cell,
# its enable tied low and its test enable on scan_en. A metal change that
# takes a spare flop ties the enable high.
set spare_clock_gate       [level_setting SPARE_CLOCK_GATE ""]
if {$spare_clock_gate ne ""} {
    lset spare_rows 0 [linsert [lindex $spare_rows 0] 0 $spare_clock_gate]
    incr spare_low_inputs
}

# One group per this many placed cells, and every cell of the logic within
# the reach of a whole group. Sites are planned within the site reach, which
# leaves room for the group's own extent and for legalization.
set spare_logic_per_group  1000
set spare_reach            200.0
# A level whose routing stage adds cells at the core's edge after the groups
# are planned plans them with a shorter reach (SPARE_SITE_REACH).
set spare_site_reach       [level_setting SPARE_SITE_REACH 165.0]
set spare_bin              20.0
set spare_kmeans_rounds    15
set spare_trunk_clearance  20.0

# ============================================================================
# Clock tree
# ============================================================================

# The trunk runs from the buffer at the clk pin east along W3 to the middle of
# the corridor, then north to the middle of the core, with a buffer every step.
set trunk_buffer       sg13g2_buf_16
set trunk_step         [level_setting TRUNK_STEP 350.0]
set trunk_layers       Metal4-Metal5

# Clock nets route on the trunk's layers. CLOCK_ROUTING_LAYERS widens them for
# a tree with many gated leaf nets, which detour on Metal4 and Metal5 alone.
set clock_layers       [level_setting CLOCK_ROUTING_LAYERS $trunk_layers]
set trunk_ndr          {Metal4:Metal5 *2}

# Leaf clusters stay within the library's fanout limit of 8. Options that
# only the layout tool takes, such as its skew bound, come from tools/.
set sink_cluster_size  8

# CONTROL_TREE_BUFFERS names the cells of a second build of the c_clk tree,
# which holds its arrival where the first build came out deeper.
set control_tree_buffers [level_setting CONTROL_TREE_BUFFERS ""]
set cts_tool_args      $::env(CTS_TOOL_ARGS)

# Repair aims: setup at 7.5 ns while the clock stays at 7.8 ns, and hold into
# the SRAMs, whose data hold is up to 0.94 ns at the slow corner.
set setup_margin       [level_setting SETUP_MARGIN 0.30]
set hold_margin        0.10

# The routing stage repairs hold on global routes, and sign-off's extraction
# puts the tree up to 0.08 ns later at the fast corner, so its aim is wider.
# At 0.10 and 0.15 ns one SRAM data input missed hold in sign-off by under
# 1 ps, and 0.25 ns cost 0.7 ns of setup at 7.8 ns (run r25).
set route_hold_margin  0.18
set eco_period         7.5

# ============================================================================
# Routing
# ============================================================================

# Metal1 carries the cell pins and rails, so signals route on Metal2 to Metal5.
set signal_layers      Metal2-Metal5
set layer_adjustments  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_tool_args      $::env(GRT_TOOL_ARGS)

# Sign-off extracts the slow corner with maximum RC, about 11% over the
# nominal rules that the flow extracts with, and detailed routes run longer
# than global ones, so slew and load keep a margin.
set repair_slew_margin [level_setting REPAIR_SLEW_MARGIN 30]
set slew_passes        3

# ROUTE_SLEW_LIMIT, in ns, turns on a slew repair on the extracted detailed
# routes, with the flow's nominal extraction.
set route_slew_limit   [level_setting ROUTE_SLEW_LIMIT ""]
set route_slew_passes  3
set route_repair_hold_margin 0.10
set repair_cap_margin  25

set antenna_diode      sg13g2_antennanp
set antenna_margin     10
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules          $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# ============================================================================
# Procedures shared by the stages
# ============================================================================

proc read_timing_views {} {
    global slow_libs fast_libs wire_rc_file
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    source $wire_rc_file
}

proc read_stage {stage} {
    global build_dir func_sdc
    read_db $build_dir/$stage.odb
    read_timing_views
    read_sdc $func_sdc
}

# The sign-off modes hold scan_en by case analysis, and repair leaves a
# constant net alone, so its tree would keep whatever slew the routing gives
# it. The stages after placement free it, so that its tree is repaired.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

# Both modes at both corners, for the stages that repair hold.
proc read_mode_views {} {
    global slow_libs fast_libs wire_rc_file
    foreach lib [concat $slow_libs $fast_libs] {
        read_liberty $lib
    }
    read_mode_constraints
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
    set_mode func
    source $wire_rc_file
}

# Port budgets count from the mean arrival at the registers once the tree
# stands (::clock_tree_built), so the constraints are read again after it.
proc read_mode_constraints {} {
    global func_sdc shift_sdc
    read_sdc -mode func  $func_sdc
    read_sdc -mode shift $shift_sdc
    foreach mode {func shift} {
        set_mode $mode
        free_scan_enable
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# The specification's transition limit. The stages after the clock tree read
# it, so that the placement and the tree stay as released and the routing
# stage repairs slew to it.
proc read_design_rules {} {
    global rules_sdc
    foreach mode {func shift} {
        set_mode $mode
        read_sdc -mode $mode $rules_sdc
    }
    set_mode func
}

# Slew and load repair. scan_mode is held by case analysis in both modes, so
# repair would leave its net to the scan_out gates alone. It is freed for the
# repair and held again, at each mode's value, for timing repair.
proc repair_slew_and_load {} {
    global repair_slew_margin repair_cap_margin
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_mode]
    }
    set_mode func
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports scan_mode]
    }
    set_mode func
}

# Each role is found by its master and a word of its instance path.
proc find_macro {master word} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "\[._\]$word\\." [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master on a path holding $word, found [llength $found]"
    }
    return [lindex $found 0]
}

# Each macro by its role
proc find_role {role} {
    set masters {snapshot RM_IHPSG13_1P_256x64_c2_bm_bist bank RM_IHPSG13_1P_256x48_c2_bm_bist
                 buffer RM_IHPSG13_1P_64x64_c2_bm_bist psf RM_IHPSG13_1P_64x64_c2_bm_bist}
    find_macro [dict get $masters [regsub {[0-9]+$} $role {}]] $role
}

# The clock trunk's L, in microns: from the clk pin east along W3 to the middle
# of the corridor between the two columns, then north to the middle of the
# core. The tree stage builds it and the spare groups keep clear.
proc trunk_corners {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set pin_box   [[$block findBTerm clk] getBBox]
    set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set start_x   [expr {[$core xMin] / double($dbu) + 2.0}]
    lassign $::corridor_roles west_role east_role
    set west_macro [find_role $west_role]
    set east_macro [find_role $east_role]
    set middle_x  [expr {([[$west_macro getBBox] xMax] + [[$east_macro getBBox] xMin]) / 2.0 / $dbu}]
    set middle_y  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
    return [list $start_x $pin_y $middle_x $middle_y]
}

# Every supply pin of every instance is on VDD or VSS.
proc check_supply_pins {} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_pins
            }
        }
    }
    if {$open_pins} {
        error "$open_pins supply pins are unconnected"
    }
}

# Worst slack, total negative slack and failing endpoints of each scene
proc report_stage_timing {stage} {
    global report_dir
    set report [open $report_dir/${stage}_timing.rpt w]
    puts $report [format "%-12s %-6s %9s %10s %8s" scene check worst total failing]
    foreach scene [lmap scene [get_scenes] {get_property $scene name}] {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack]
            set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            set total 0.0
            set failing 0
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack >= 0} {
                    break
                }
                set total [expr {$total + $slack}]
                incr failing
            }
            set line [format "%-12s %-6s %9.3f %10.3f %8d" $scene $check $worst $total $failing]
            puts $report $line
            puts "$stage: $line"
        }
    }
    close $report
}

# Wires of nets whose pins changed, taken out for an incremental route
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Nets on the pins of the given cells are routed again, with fill put back
# first. Returns the count of those nets, the router's violations and the
# antenna violations.
proc route_again {insts drc_report antenna_report} {
    global grt_tool_args fill_cells signal_layers
    set touched [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    destroy_wires [dict values $touched]
    global_route -end_incremental {*}$grt_tool_args

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    list [dict size $touched] [detailed_route_num_drvs] [check_antennas -report_file $antenna_report]
}

# The layout tool's own settings, kept with the tool's commands
proc source_layout_hook {} {
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
        uplevel #0 [list source $::env(LAYOUT_HOOK)]
    }
}

proc write_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
