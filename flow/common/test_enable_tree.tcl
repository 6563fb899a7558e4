# Scan enable and test enable trees
# Both enables are held constant by the constraints of each mode, so timing
# repair never sees their edges, and the electrical repairs that lift the case
# analysis rebuffered them piece by piece as they went: the trees came out of
# the flow as chains of the smallest buffers, and at the top a clock gate's
# test enable reached 0.61 ns. Each enable is therefore built here as a tree
# on the legalized placement, with at most enable_tree_fanout loads on a net,
# every buffer sized for an edge of enable_tree_slew on placement estimates,
# and the whole tree is held from every later repair. Sourced again after
# the clock stage, which moves the clock gates and adds copies of them, it
# builds anew only the trees that this broke.

set enable_tree_fanout $scan_tree_fanout
# Sign-off's extraction at the slow corner gave edges about 40% slower than
# the placement estimate (0.39 ns estimated, 0.54 ns extracted on one net of
# the partition), so the aim lies that far below the 0.6 ns limit.
set enable_tree_slew 0.35
# Half the perimeter of the box round the loads of one net, above which the
# loads are split even when the fanout allows more
set enable_tree_span 400.0
# The smallest cell is a 4, because a net of the top's east column that the
# estimate put at 0.33 ns behind a 2 was routed round its bus lane at 1.7
# times its length and came out at 0.65 ns.
set enable_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set enable_tree_inverters {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set enable_tree_stage [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "cts" : "place"}]

# Roots
# A port's tree begins at the port, and its head cell beside the pin is the
# port's buffer. The test enable of the clock gates begins at the gate that
# forms it.
proc enable_tree_roots {} {
  global clock_gate_cells
  set block [ord::get_db_block]
  set roots {}
  foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    dict set roots [[$bterm getNet] getName] $port
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $clock_gate_cells [[$inst getMaster] getName]]} {
      continue
    }
    set root [tree_root [$inst findITerm SCE]]
    if {![dict exists $roots [$root getName]]} {
      dict set roots [$root getName] test_enable_$count
      incr count
    }
  }
  if {$count == 1} {
    dict for {name stem} $roots {
      if {$stem eq "test_enable_0"} {
        dict set roots $name test_enable
      }
    }
  }
  return $roots
}

# Buffers, inverters and nets of the tree below a root
proc enable_tree_members {root} {
  set cells {}
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $cells $nets]
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A tree is kept when it is held, no net of it has more loads than the
# fanout allows, and no edge in it is more than a tenth slower than the aim,
# which legalization beside the new clock cells alone can cause. The tree
# stage moves clock gates to their registers, by up to 750 um in the
# partition, so the test enable trees are built again after it.
proc enable_tree_sound {root} {
  global enable_tree_fanout enable_tree_slew
  lassign [enable_tree_members $root] cells nets
  if {![llength $cells] || ![$root isDoNotTouch]} {
    return 0
  }
  foreach inst $cells {
    if {![$inst isDoNotTouch]} {
      puts "enable trees: [$inst getName] is no longer held"
      return 0
    }
  }
  foreach net $nets {
    if {[input_loads $net] > $enable_tree_fanout} {
      puts "enable trees: [$net getName] has [input_loads $net] loads"
      return 0
    }
    if {[net_slew $net] > 1.1 * $enable_tree_slew} {
      puts [format "enable trees: %s has an edge of %.3f ns" [$net getName] [net_slew $net]]
      return 0
    }
  }
  return 1
}

# Plan
# An item is a load {load ITERM X Y} or a node {node ITEMS X Y}. Loads are
# halved at the median of the wider side until a part fits one net. Going
# back up, a node takes over the items of a child node wherever the sum still
# fits, so that nets fill up to the fanout where the loads lie close.
proc items_spread {items} {
  set xs [lmap item $items {lindex $item 2}]
  set ys [lmap item $items {lindex $item 3}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A node's cell goes to the item nearest the middle of its items, where
# there is room for cells, rather than to the middle itself, which at the
# top often lies inside a partition.
proc make_node {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 2] / [llength $items]}]
    set y [expr {$y + [lindex $item 3] / [llength $items]}]
  }
  set nearest ""
  foreach item $items {
    set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set place [outside_blocks [lindex $item 2] [lindex $item 3]]
    }
  }
  return [list node $items {*}$place]
}

# A point inside a macro or a partition moves to the nearest point just
# outside it.
proc block_boxes {} {
  set dbu [dbu_per_micron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

proc outside_blocks {x y} {
  global enable_block_boxes
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $enable_block_boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set exits [list [list [expr {$x - $x0}] [expr {$x0 - 2.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 2.0}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - 2.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 2.0}]]]
      lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
      set moved 1
    }
  }
  return [list $x $y]
}

proc fits_one_net {items} {
  global enable_tree_fanout enable_tree_span
  return [expr {[llength $items] <= $enable_tree_fanout && [items_spread $items] <= $enable_tree_span}]
}

proc plan_enable_node {items} {
  if {[fits_one_net $items]} {
    return [make_node $items]
  }
  set xs [lmap item $items {lindex $item 2}]
  set ys [lmap item $items {lindex $item 3}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  set children [list [plan_enable_node [lrange $sorted 0 [expr {$half - 1}]]] \
    [plan_enable_node [lrange $sorted $half end]]]
  set merged 1
  while {$merged} {
    set merged 0
    for {set index 0} {$index < [llength $children]} {incr index} {
      set child [lindex $children $index]
      if {[lindex $child 0] ne "node"} {
        continue
      }
      set trial [concat [lreplace $children $index $index] [lindex $child 1]]
      if {[fits_one_net $trial]} {
        set children $trial
        set merged 1
        break
      }
    }
  }
  return [make_node $children]
}

# Cells of a planned node, from the loads up. Every cell starts at the
# smallest size and the sizing step grows it. Returns the inputs that the
# node's own net drives.
proc build_enable_items {items x y stem count_var} {
  upvar $count_var count
  set inputs {}
  foreach item $items {
    if {[lindex $item 0] eq "load"} {
      lappend inputs [lindex $item 1]
    } else {
      set input [build_enable_node $item $stem count]
      lappend inputs [bridge_enable_gap $input {*}[lrange $item 2 3] $x $y $stem count]
    }
  }
  return $inputs
}

proc build_enable_node {node stem count_var} {
  upvar $count_var count
  global enable_tree_buffers
  set inputs [build_enable_items [lindex $node 1] {*}[lrange $node 2 3] $stem count]
  set name ${stem}_tree_$count
  incr count
  set buffer [new_cell [lindex $enable_tree_buffers 0] $name [lindex $node 2] [lindex $node 3]]
  set out [new_net ${name}_out]
  [$buffer findITerm X] connect $out
  foreach iterm $inputs {
    $iterm connect $out
  }
  return [$buffer findITerm A]
}

# A node's cell can lie far from its parent's, as the top of a plan can lie
# a partition's length from the driver, so buffers are set along the way at
# no more than enable_tree_span apart. The way is found on a grid of
# enable_tree_grid um that leaves out the macros, the partitions and the
# areas closed to cells, so that the buffers land where there is room, up a
# column and along the strip at the top. Returns the input of the first.
set enable_tree_grid 20.0

proc free_grid {} {
  global enable_tree_grid enable_free enable_grid_size
  set block [ord::get_db_block]
  set dbu [dbu_per_micron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set columns [expr {int(ceil(([$core xMax] / double($dbu) - $x0) / $enable_tree_grid))}]
  set rows [expr {int(ceil(([$core yMax] / double($dbu) - $y0) / $enable_tree_grid))}]
  set enable_grid_size [list $x0 $y0 $columns $rows]
  set closed $::enable_block_boxes
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend closed [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  array unset enable_free
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set enable_free($column,$row) 1
    }
  }
  foreach box $closed {
    lassign $box bx0 by0 bx1 by1
    for {set column [expr {max(0, int(($bx0 - $x0) / $enable_tree_grid))}]} \
        {$column < $columns && $x0 + ($column + 0.5) * $enable_tree_grid < $bx1} {incr column} {
      for {set row [expr {max(0, int(($by0 - $y0) / $enable_tree_grid))}]} \
          {$row < $rows && $y0 + ($row + 0.5) * $enable_tree_grid < $by1} {incr row} {
        set center_x [expr {$x0 + ($column + 0.5) * $enable_tree_grid}]
        set center_y [expr {$y0 + ($row + 0.5) * $enable_tree_grid}]
        if {$center_x > $bx0 && $center_y > $by0} {
          set enable_free($column,$row) 0
        }
      }
    }
  }
}

# Grid cell of a point, moved to the nearest open one
proc open_cell {x y} {
  global enable_tree_grid enable_free enable_grid_size
  lassign $enable_grid_size x0 y0 columns rows
  set column [expr {min($columns - 1, max(0, int(($x - $x0) / $enable_tree_grid)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $y0) / $enable_tree_grid)))}]
  set queue [list [list $column $row]]
  set seen($column,$row) 1
  while {[llength $queue]} {
    lassign [lindex $queue 0] column row
    set queue [lrange $queue 1 end]
    if {$enable_free($column,$row)} {
      return [list $column $row]
    }
    foreach {step_x step_y} {1 0 -1 0 0 1 0 -1} {
      set next_column [expr {$column + $step_x}]
      set next_row [expr {$row + $step_y}]
      if {[info exists enable_free($next_column,$next_row)] && ![info exists seen($next_column,$next_row)]} {
        set seen($next_column,$next_row) 1
        lappend queue [list $next_column $next_row]
      }
    }
  }
  error "enable trees: no open place on the grid"
}

# Shortest way between two points over open grid cells, as cell centres
proc open_path {from_x from_y to_x to_y} {
  global enable_tree_grid enable_free enable_grid_size
  lassign $enable_grid_size x0 y0
  lassign [open_cell $from_x $from_y] column row
  set start $column,$row
  lassign [open_cell $to_x $to_y] goal_column goal_row
  set goal $goal_column,$goal_row
  set back($start) ""
  set queue [list [list $column $row]]
  set head 0
  while {$head < [llength $queue] && ![info exists back($goal)]} {
    lassign [lindex $queue $head] column row
    incr head
    foreach {step_x step_y} {1 0 -1 0 0 1 0 -1} {
      set next [expr {$column + $step_x}],[expr {$row + $step_y}]
      if {[info exists enable_free($next)] && $enable_free($next) && ![info exists back($next)]} {
        set back($next) $column,$row
        lappend queue [split $next ,]
      }
    }
  }
  if {![info exists back($goal)]} {
    return [list [list $from_x $from_y] [list $to_x $to_y]]
  }
  set path {}
  for {set cell $goal} {$cell ne ""} {set cell $back($cell)} {
    lassign [split $cell ,] column row
    set path [linsert $path 0 [list [expr {$x0 + ($column + 0.5) * $enable_tree_grid}] \
      [expr {$y0 + ($row + 0.5) * $enable_tree_grid}]]]
  }
  return [concat [list [list $from_x $from_y]] $path [list [list $to_x $to_y]]]
}

proc bridge_enable_gap {input x y driver_x driver_y stem count_var} {
  upvar $count_var count
  global enable_tree_span enable_tree_buffers
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $enable_tree_span} {
    return $input
  }
  set path [open_path $driver_x $driver_y $x $y]
  set places {}
  set travelled 0.0
  set next_stop $enable_tree_span
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] px py
    lassign [lindex $path $index] qx qy
    set length [expr {abs($qx - $px) + abs($qy - $py)}]
    while {$length > 0 && $travelled + $length >= $next_stop} {
      set share [expr {($next_stop - $travelled) / $length}]
      lappend places [list [expr {$px + $share * ($qx - $px)}] [expr {$py + $share * ($qy - $py)}]]
      set next_stop [expr {$next_stop + $enable_tree_span}]
    }
    set travelled [expr {$travelled + $length}]
  }
  # The last stop falls close to the node's own cell when the way is just
  # over a multiple of the span, and is then left out.
  if {[llength $places] && $travelled - ($next_stop - $enable_tree_span) < 0.25 * $enable_tree_span} {
    set places [lrange $places 0 end-1]
  }
  foreach place [lreverse $places] {
    set name ${stem}_tree_$count
    incr count
    set buffer [new_cell [lindex $enable_tree_buffers 0] $name {*}$place]
    set out [new_net ${name}_out]
    [$buffer findITerm X] connect $out
    $input connect $out
    set input [$buffer findITerm A]
  }
  return $input
}

# One tree: the old buffers and inverters go, the loads are planned afresh,
# and a head cell beside the driver drives the top of the plan, or the loads
# themselves where they lie close to the driver. Loads that took the enable
# inverted get a plan of their own behind an inverter.
proc build_enable_tree {root stem} {
  global enable_tree_buffers enable_tree_inverters
  set block [ord::get_db_block]
  set root_name [$root getName]
  set loads {}
  set cells {}
  collect_loads $root 0 loads cells
  set old_nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  # Held loads, such as the copies of clock gates at the memories, are
  # released while their pins move to the new tree.
  set held {}
  foreach load $loads {
    set inst [[lindex $load 0] getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
    [lindex $load 0] disconnect
  }
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $name ne $root_name && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  set root [$block findNet $root_name]
  set driver [driver_iterm $root]
  if {$driver ne ""} {
    lassign [inst_center [$driver getInst]] driver_x driver_y
  } else {
    lassign [bterm_center [lindex [$root getBTerms] 0]] driver_x driver_y
  }
  set count 0
  foreach polarity {0 1} {
    set items {}
    foreach load $loads {
      lassign $load iterm inverted
      if {$inverted == $polarity} {
        lappend items [list load $iterm {*}[iterm_center $iterm]]
      }
    }
    if {![llength $items]} {
      continue
    }
    set plan [plan_enable_node $items]
    if {[fits_one_net [concat [lindex $plan 1] [list [list driver "" $driver_x $driver_y]]]]} {
      set inputs [build_enable_items [lindex $plan 1] $driver_x $driver_y $stem count]
    } else {
      set inputs [list [build_enable_node $plan $stem count]]
      set inputs [list [bridge_enable_gap [lindex $inputs 0] {*}[lrange $plan 2 3] $driver_x $driver_y $stem count]]
    }
    set master [lindex [expr {$polarity ? $enable_tree_inverters : $enable_tree_buffers}] 0]
    set suffix [expr {$polarity ? "inverter" : "root"}]
    set head [new_cell $master ${stem}_tree_$suffix $driver_x $driver_y]
    set out [new_net ${stem}_tree_${suffix}_out]
    [$head findITerm [expr {$polarity ? "Y" : "X"}]] connect $out
    foreach iterm $inputs {
      $iterm connect $out
    }
    [$head findITerm A] connect $root
  }
  foreach inst [lsort -unique $held] {
    $inst setDoNotTouch 1
  }
  puts "enable trees: $stem from $root_name, [llength $loads] loads, $count cells"
}

# Sizing
# The case analysis is lifted before the wires are estimated, because the
# estimate leaves the wires of constant nets out, and every cell is then made
# as large as its net needs, from the loads up.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc size_enable_tree {root} {
  global enable_tree_buffers enable_tree_inverters enable_tree_slew
  lassign [enable_tree_members $root] cells
  foreach inst [lreverse $cells] {
    set inverter [expr {[$inst findITerm X] eq "NULL"}]
    set sizes [expr {$inverter ? $enable_tree_inverters : $enable_tree_buffers}]
    set output [$inst findITerm [expr {$inverter ? "Y" : "X"}]]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    while {$index >= 0 && $index < [llength $sizes] - 1 && [net_slew [$output getNet]] > $enable_tree_slew} {
      incr index
      replace_cell [$inst getName] [lindex $sizes $index]
    }
  }
}

# Cells and nets are held, so that no repair sizes, moves or removes a cell
# or buffers a net: with the cells alone held, the route stage's repair split
# 124 of the partition's tree nets of eight loads with buffers of its own.
# Whatever must still join a held net, such as a diode beside a partition's
# pin or a copy of a clock gate, lifts the hold for that step.
proc hold_enable_tree {root} {
  lassign [enable_tree_members $root] cells nets
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# Trees
set block [ord::get_db_block]
set enable_block_boxes [block_boxes]
free_grid
set enable_roots [enable_tree_roots]
set rebuilt {}
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
dict for {name stem} $enable_roots {
  set root [$block findNet $name]
  if {$enable_tree_stage ne "place" && [enable_tree_sound $root]} {
    continue
  }
  lassign [enable_tree_members $root] cells nets
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  build_enable_tree $root $stem
  lappend rebuilt $name
}
if {[llength $rebuilt]} {
  detailed_placement
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  foreach name $rebuilt {
    size_enable_tree [$block findNet $name]
  }
  detailed_placement
  check_placement -verbose
  foreach name $rebuilt {
    hold_enable_tree [$block findNet $name]
  }
  read_constraints $::session_corners
}

# Report
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set channel [open $build_dir/reports/${enable_tree_stage}_enable_trees.rpt w]
puts $channel [format "%-14s %-28s %7s %7s %7s %10s %8s" tree root loads cells nets worst_ns built]
set worst_tree 0.0
dict for {name stem} $enable_roots {
  set root [$block findNet $name]
  lassign [enable_tree_members $root] cells nets
  set loads 0
  set worst 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $cells [$iterm getInst]] < 0} {
        incr loads
      }
    }
    set worst [expr {max($worst, [net_slew $net])}]
  }
  set worst_tree [expr {max($worst_tree, $worst)}]
  puts $channel [format "%-14s %-28s %7d %7d %7d %10.3f %8s" $stem $name $loads [llength $cells] [llength $nets] $worst \
    [expr {$name in $rebuilt ? "now" : "kept"}]]
}
puts $channel [format "aim %.2f ns on placement estimates, fanout %d; worst %.3f ns" $enable_tree_slew $enable_tree_fanout $worst_tree]
close $channel
read_constraints $::session_corners
puts [exec cat $build_dir/reports/${enable_tree_stage}_enable_trees.rpt]
