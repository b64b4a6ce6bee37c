# ----------------------------------------------------------------------------
# picture.tcl  Placement and congestion pictures from the placed DEF
# ----------------------------------------------------------------------------

set build_dir  $::env(BUILD_DIR)
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/place.def

# Placement, without the grid and the routing layers
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/Metal1 Layers/Metal2 Layers/Metal3
                 Layers/Metal4 Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 1.0 {*}$hidden $build_dir/place.png

# Congestion estimated from the placement (RUDY)
save_image -resolution 1.0 {*}$hidden -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
    $build_dir/congestion.png
