# ----------------------------------------------------------------------------
# picture_final.tcl  Picture of the routed layout from the final DEF
# ----------------------------------------------------------------------------

set final_dir  $::env(FINAL_DIR)
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $final_dir/final.def

# Signal and clock routing over the cells, without the supply grid
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2} {
    lappend hidden -display_option [list $control false]
}
set picture_file       [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$final_dir/final.png"}]
set picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -resolution $picture_resolution {*}$hidden $picture_file
