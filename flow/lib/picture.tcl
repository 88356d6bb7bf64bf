set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# supplies hidden, so that the cells show
set size [expr {[info exists ::env(PICTURE_WIDTH)] ? [list -width $::env(PICTURE_WIDTH)] : {-resolution 1.0}}]
save_image {*}$size -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
