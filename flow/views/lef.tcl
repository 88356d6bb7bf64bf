# the abstract's obstruction on the supply pins' layer, replaced by the layer's area
# outside those pins, so that the level above can reach the pins from the layer over
# them; the writer otherwise obstructs the whole layer, pins included, and the
# level's own signal wires on that layer stay covered by what is left

# rectangles that cover the box {x0 y0 x1 y1} outside the union of boxes, as
# vertical slabs between the boxes' x edges, merged where neighbours match
proc area_outside {outline boxes} {
  lassign $outline ox0 oy0 ox1 oy1
  set xs [list $ox0 $ox1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max($ox0, min($ox1, $x0))}] [expr {max($ox0, min($ox1, $x1))}]
  }
  set xs [lsort -integer -unique $xs]
  set slabs {}
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    # y intervals of the boxes that span this slab
    set covered {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb} {
        lappend covered [list [expr {max($oy0, $y0)}] [expr {min($oy1, $y1)}]]
      }
    }
    set free {}
    set y $oy0
    foreach interval [lsort -integer -index 0 $covered] {
      lassign $interval ya yb
      if {$ya > $y} {
        lappend free [list $y $ya]
      }
      set y [expr {max($y, $yb)}]
    }
    if {$y < $oy1} {
      lappend free [list $y $oy1]
    }
    if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $free && [lindex $slabs end 1] == $xa} {
      lset slabs end 1 $xb
    } else {
      lappend slabs [list $xa $xb $free]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab xa xb free
    foreach interval $free {
      lappend rects [list $xa [lindex $interval 0] $xb [lindex $interval 1]]
    }
  }
  return $rects
}

# block: the database's block; lef: the abstract written by write_abstract_lef;
# layer: the layer of the supply pins; nets: the supply nets
proc open_supply_pins {block lef layer nets} {
  set pins {}
  foreach net $nets {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no supply pin on $layer"
  }
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  set rects ""
  foreach shape [area_outside $outline $pins] {
    append rects "     RECT  [join [lmap value $shape {ord::dbu_to_microns $value}] { }] ;\n"
  }
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regsub -line "^    LAYER $layer ;\\n     RECT .*\\n" $text "    LAYER $layer ;\n$rects" text]} {
    error "no $layer obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
