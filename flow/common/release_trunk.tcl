# Reset release trunk
# The synchronizer's output resets the release flop of every region, across
# the whole die. Left to the repairs, its 15 loads got 69 small buffers in
# daisy chains (edges sharpened for each reset pin on the way), 5.5 ns from
# the synchronizer to the far release flops, and recovery at the top missed
# by up to 0.37 ns. The net is therefore built here as a trunk of strong
# repeaters at a fixed pitch: along the channel from the synchronizer to the
# column of each far group of loads, then up that column. Every load hangs on
# its nearest repeater, and the trunk is kept from the repairs.

proc release_loads {patterns} {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
          error "release trunk: [$inst getName] has no reset pin"
        }
        lappend loads $pin
        break
      }
    }
  }
  return $loads
}

# Buffers between the root net and the loads, and every load below them
proc release_tree {root} {
  set buffers {}
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && [get_property $cell is_buffer]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc build_release_trunk {patterns master pitch reach} {
  set block [ord::get_db_block]
  set loads [release_loads $patterns]
  if {[llength $loads] < 2} {
    error "release trunk: [llength $loads] release flops match $patterns"
  }
  set root [tree_root [lindex $loads 0]]
  foreach load $loads {
    if {[tree_root $load] ne $root} {
      error "release trunk: [[$load getInst] getName] is reset from another net than [$root getName]"
    }
  }
  set driver [driver_iterm $root]
  if {$driver eq ""} {
    error "release trunk: [$root getName] has no driver"
  }

  # Old buffers go, and every load is taken off its net
  lassign [release_tree $root] buffers sinks
  foreach sink $sinks {
    $sink disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }

  lassign [iterm_center $driver] x0 y0
  set groups [dict create west {} east {} near {}]
  foreach sink $sinks {
    lassign [iterm_center $sink] x y
    set side [expr {$x < $x0 - $reach ? "west" : ($x > $x0 + $reach ? "east" : "near")}]
    dict lappend groups $side $sink
  }
  foreach sink [dict get $groups near] {
    $sink connect $root
  }

  set count 0
  foreach side {west east} {
    set group [dict get $groups $side]
    if {![llength $group]} {
      continue
    }
    # Column of the group: its loads' median x; the trunk runs along the
    # channel at the driver's height to it, then to the farthest load's height
    set xs [lsort -real [lmap sink $group {lindex [iterm_center $sink] 0}]]
    set column [lindex $xs [expr {[llength $xs] / 2}]]
    set far_y $y0
    foreach sink $group {
      set y [lindex [iterm_center $sink] 1]
      if {abs($y - $y0) > abs($far_y - $y0)} {
        set far_y $y
      }
    }
    set across [expr {abs($column - $x0)}]
    set length [expr {$across + abs($far_y - $y0)}]
    set step_x [expr {$column >= $x0 ? 1 : -1}]
    set step_y [expr {$far_y >= $y0 ? 1 : -1}]

    set input $root
    set taps {}
    for {set run $pitch} {$run < $length + $pitch} {set run [expr {$run + $pitch}]} {
      set run [expr {min($run, $length)}]
      if {$run <= $across} {
        set point [list [expr {$x0 + $step_x * $run}] $y0]
      } else {
        set point [list $column [expr {$y0 + $step_y * ($run - $across)}]]
      }
      set name release_trunk_${side}_$count
      set cell [new_cell $master $name {*}$point]
      set net [new_net ${name}_out]
      [$cell findITerm A] connect $input
      [$cell findITerm X] connect $net
      $cell setDoNotTouch 1
      lappend taps [list $net {*}$point]
      set input $net
      incr count
      if {$run >= $length} {
        break
      }
    }
    foreach sink $group {
      lassign [iterm_center $sink] x y
      set best ""
      set best_distance 1e12
      foreach tap $taps {
        lassign $tap net tx ty
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
      $sink connect $best
    }
    foreach tap $taps {
      [lindex $tap 0] setDoNotTouch 1
    }
  }
  $root setDoNotTouch 1
  return $count
}
