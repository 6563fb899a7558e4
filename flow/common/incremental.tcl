# Edits on a routed database
# A snapshot is taken before the edits. Afterwards every net whose cells
# changed master or place, or whose pin count changed, loses its wires, so
# that the incremental global route and the detailed route take it anew.

proc layout_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $pins]
}

proc unwire_changes {snapshot} {
  lassign $snapshot cells pins
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}
