set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_lef $::env(TOP_PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# supplies hidden, because the TopMetal1 straps would cover the whole die
if {[info exists ::env(PICTURE_WIDTH)]} {
  set size [list -width $::env(PICTURE_WIDTH)]
} else {
  set size [list -resolution $::env(PICTURE_RESOLUTION)]
}
# a window in microns, x0 y0 x1 y1, for a close view
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image {*}$size {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
