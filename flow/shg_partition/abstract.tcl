source [file dirname [info script]]/setup.tcl

read_stage $::env(VIEW_STAGE)
set block [ord::get_db_block]
file mkdir $build/views
set lef $build/views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# supply pin shapes on TopMetal1
set pins {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

proc inside_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

# TopMetal1 shapes outside the pins, such as via enclosures at the strap ends
set extra {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set boxes [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}]
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![inside_any $shape $pins]} {
          lappend extra $shape
        }
      }
    }
  }
}

# the top reaches the supply pins from TopMetal2, so TopMetal1 is obstructed only
# where the grid has shapes outside its pins, in place of over the whole block
set file [open $lef]
set text [read $file]
close $file
set rects ""
foreach shape [lsort -unique $extra] {
  append rects "     RECT  [join [lmap value $shape {ord::dbu_to_microns $value}] { }] ;\n"
}
set replacement [expr {$rects eq "" ? "" : "    LAYER TopMetal1 ;\n$rects"}]
if {![regsub -line {^    LAYER TopMetal1 ;\n     RECT .*\n} $text $replacement text]} {
  error "no TopMetal1 obstruction in $lef"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
