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
# a window in microns, x0 y0 x1 y1, for a close view, or one end of the spine
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
if {[info exists ::env(PICTURE_VIEW)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  set tables {}
  set queues {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      shg_partition {
        set middle [expr {([$die yMin] + [$die yMax]) / 2}]
        if {[$box yMax] < $middle} {
          set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
          set spine_top [expr {min($spine_top, [$box yMin])}]
        }
      }
      RM_IHPSG13_1P_256x16_c2_bm_bist {
        lappend tables [$box xMax]
      }
      RM_IHPSG13_2P_256x32_c2_bm_bist {
        lappend queues [$box xMin]
      }
    }
  }
  set margin [expr {40 * $dbu}]
  set y0 [expr {double($spine_bottom - $margin) / $dbu}]
  set y1 [expr {double($spine_top + $margin) / $dbu}]
  switch $::env(PICTURE_VIEW) {
    spine_west {
      set x0 [expr {double([$die xMin]) / $dbu}]
      set x1 [expr {double([tcl::mathfunc::max {*}$tables] + 2 * $margin) / $dbu}]
    }
    spine_east {
      set x0 [expr {double([tcl::mathfunc::min {*}$queues] - 2 * $margin) / $dbu}]
      set x1 [expr {double([$die xMax]) / $dbu}]
    }
    default {
      error "PICTURE_VIEW is spine_west or spine_east"
    }
  }
  set area [list -area [list $x0 $y0 $x1 $y1]]
}
save_image {*}$size {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
