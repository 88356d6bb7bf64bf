# placement of every cell, to find what a repair changed
proc cell_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $snapshot
}

# the wires of every net on a new, resized or moved cell go, so that the router
# takes the net anew from its guides
proc remove_changed_wires {block snapshot} {
  set nets {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] $x $y]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
