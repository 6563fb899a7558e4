# Scan chains and buffer trees, built on the placed database

proc dbu_per_micron {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [dbu_per_micron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc iterm_center {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    set dbu [dbu_per_micron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return [inst_center [$iterm getInst]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  set dbu [dbu_per_micron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_new_cell {inst x y} {
  set dbu [dbu_per_micron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  place_new_cell $inst $x $y
  return $inst
}

# Instance and net names are kept apart, because a netlist reader refuses a
# wire and a cell of one name.
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "scan: net name $name is an instance name"
  }
  return [odb::dbNet_create $block $name]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock root port of a register, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Spare flops join no chain.
proc scan_flops {} {
  global scan_twin
  set masters {}
  foreach plain [array names scan_twin] {
    lappend masters $scan_twin($plain)
  }
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flops_of_clock {flops clock} {
  set found {}
  foreach flop $flops {
    if {[clock_root [$flop findITerm CLK]] eq $clock} {
      lappend found $flop
    }
  }
  return $found
}

# Serpentine order over columns of the given width, columns taken from west
# to east (or east to west with reverse), rows alternating inside a column
proc serpentine {flops column_width {reverse 0}} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set column [expr {int(floor($x / $column_width))}]
    lappend keyed [list $column $y $flop]
  }
  set keyed [lsort -integer -index 0 [expr {$reverse ? "-decreasing" : "-increasing"}] \
    [lsort -real -index 1 $keyed]]
  set ordered {}
  set run {}
  set current ""
  set flip 0
  foreach item $keyed {
    if {[lindex $item 0] ne $current} {
      if {$flip} {
        set run [lreverse $run]
      }
      lappend ordered {*}$run
      set run {}
      if {$current ne ""} {
        set flip [expr {!$flip}]
      }
      set current [lindex $item 0]
    }
    lappend run [lindex $item 2]
  }
  if {$flip} {
    set run [lreverse $run]
  }
  lappend ordered {*}$run
  return $ordered
}

# Serpentine over horizontal bands, north to south unless reversed
proc serpentine_bands {flops band_height {reverse 0}} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set band [expr {int(floor($y / $band_height))}]
    lappend keyed [list $band $x $flop]
  }
  set keyed [lsort -integer -index 0 [expr {$reverse ? "-increasing" : "-decreasing"}] \
    [lsort -real -index 1 $keyed]]
  set ordered {}
  set run {}
  set current ""
  set flip 0
  foreach item $keyed {
    if {[lindex $item 0] ne $current} {
      if {$flip} {
        set run [lreverse $run]
      }
      lappend ordered {*}$run
      set run {}
      if {$current ne ""} {
        set flip [expr {!$flip}]
      }
      set current [lindex $item 0]
    }
    lappend run [lindex $item 2]
  }
  if {$flip} {
    set run [lreverse $run]
  }
  lappend ordered {*}$run
  return $ordered
}

# Loop that leaves and returns on the east side: west along the lower half,
# back east along the upper half
proc east_loop {flops column_width} {
  set by_y [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [inst_center $flop] 1]}]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lmap item [lrange $by_y 0 [expr {$half - 1}]] {lindex $item 0}]
  set upper [lmap item [lrange $by_y $half end] {lindex $item 0}]
  return [concat [serpentine $lower $column_width 1] [serpentine $upper $column_width 0]]
}

# Splits flops into two sets by the median of one coordinate (0 x, 1 y)
proc split_by {flops axis} {
  set keyed [lsort -real -index 1 [lmap flop $flops {list $flop [lindex [inst_center $flop] $axis]}]]
  set half [expr {[llength $keyed] / 2}]
  return [list [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 0}] \
    [lmap item [lrange $keyed $half end] {lindex $item 0}]]
}

# Synchronizer first stages
# A first stage is moved to stand right before its own second stage, so that
# its output feeds nothing but that stage and no chain can end on it.
proc second_stage {flop} {
  set q_net [[$flop findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $flop} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_first_stage {flop} {
  global sync_first_stage_pattern
  return [string match $sync_first_stage_pattern [$flop getName]]
}

proc pair_synchronizers {order} {
  set firsts {}
  set rest {}
  foreach flop $order {
    if {[is_first_stage $flop]} {
      set second [second_stage $flop]
      if {$second eq ""} {
        error "scan: synchronizer stage [$flop getName] drives no register"
      }
      dict set firsts [$second getName] $flop
    } else {
      lappend rest $flop
    }
  }
  set paired {}
  foreach flop $rest {
    if {[dict exists $firsts [$flop getName]]} {
      lappend paired [dict get $firsts [$flop getName]]
      dict unset firsts [$flop getName]
    }
    lappend paired $flop
  }
  if {[dict size $firsts]} {
    error "scan: second stages of [dict size $firsts] synchronizers are not on the same chain"
  }
  return $paired
}

# Sets made without the first stages get each of them back beside its second
# stage
proc with_first_stages {sets firsts} {
  set owner {}
  set index 0
  foreach set_flops $sets {
    foreach flop $set_flops {
      dict set owner [$flop getName] $index
    }
    incr index
  }
  foreach flop $firsts {
    set second [second_stage $flop]
    if {$second eq "" || ![dict exists $owner [$second getName]]} {
      error "scan: no second stage for [$flop getName]"
    }
    set index [dict get $owner [$second getName]]
    lset sets $index [concat [lindex $sets $index] [list $flop]]
  }
  return $sets
}

proc first_stages {flops} {
  set found {}
  foreach flop $flops {
    if {[is_first_stage $flop]} {
      lappend found $flop
    }
  }
  return $found
}

proc without_first_stages {flops} {
  set found {}
  foreach flop $flops {
    if {![is_first_stage $flop]} {
      lappend found $flop
    }
  }
  return $found
}

# Cuts an ordered list into count segments of near-equal length, never
# between a synchronizer's two stages
proc cut_segments {order count} {
  set total [llength $order]
  set segments {}
  set start 0
  for {set index 1} {$index <= $count} {incr index} {
    set end [expr {$index == $count ? $total : ($total * $index) / $count}]
    while {$end < $total && $end > $start && [is_first_stage [lindex $order [expr {$end - 1}]]]} {
      incr end
    }
    lappend segments [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $segments
}

# Chain wiring
proc chain_flops {source_net flops} {
  set net $source_net
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm Q] getNet]
  }
  return $net
}

# Lockup latch that the RTL instantiates, found by its flattened name
proc rtl_lockup_latch {name} {
  global lockup_master
  set latch [[ord::get_db_block] findInst $name]
  if {$latch eq "NULL"} {
    error "scan: no lockup latch $name in the netlist"
  }
  if {[[$latch getMaster] getName] ne $lockup_master} {
    error "scan: $name is a [[$latch getMaster] getName], not a $lockup_master"
  }
  return $latch
}

# Lockup latch beside its partition pin
# Global placement puts an RTL latch anywhere between the scan port and the
# partition, and its repairs buffer the long wire on either side of it. The
# latch is moved to the partition end of that wire and placed beside the
# pin, as the latches were that the stitching made before they were in the
# RTL. An entry latch (pin Q towards the partition) is then driven by the
# buffers and drives the pin alone. An exit latch (pin D) is driven by the
# pin alone and drives the buffers. Returns the net on the far side of the
# latch and its buffers, for an exit latch the start of the top's share.
proc place_at_partition {latch pin_name} {
  global partition_master
  set pin [$latch findITerm $pin_name]
  set other_pin [$latch findITerm [expr {$pin_name eq "Q" ? "D" : "Q"}]]
  set near [$pin getNet]
  set net $near
  set between {}
  set inverted 0
  while {1} {
    set others {}
    set target ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $latch || $inst in $between} {
        continue
      }
      if {[[$inst getMaster] getName] eq $partition_master} {
        set target $iterm
      }
      lappend others $iterm
    }
    if {$target ne "" && [llength $others] == 1} {
      break
    }
    set cell [lindex [get_lib_cells -quiet */[[[[lindex $others 0] getInst] getMaster] getName]] 0]
    if {[llength $others] != 1 || $cell eq "" ||
        !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      error "scan: [$latch getName]/$pin_name reaches no partition pin through buffers alone"
    }
    set inst [[lindex $others 0] getInst]
    lappend between $inst
    set inverted [expr {$inverted ^ [get_property $cell is_inverter]}]
    set output [$inst findITerm [expr {[get_property $cell is_inverter] ? "Y" : "X"}]]
    set net [[expr {$pin_name eq "Q" ? $output : [$inst findITerm A]}] getNet]
  }
  if {$inverted} {
    error "scan: [$latch getName]/$pin_name reaches its partition pin inverted"
  }

  set far [$other_pin getNet]
  if {[llength $between]} {
    $pin disconnect
    if {$far ne "NULL"} {
      $other_pin disconnect
    }
    if {$pin_name eq "Q"} {
      # The first buffer takes the port's net in place of the latch.
      set first [[lindex $between 0] findITerm A]
      $first disconnect
      $first connect $far
      odb::dbNet_destroy $near
    } else {
      # The last buffer, which fed the latch, starts the top's share.
      if {$far ne "NULL" && ![llength [$far getITerms]] && ![llength [$far getBTerms]]} {
        odb::dbNet_destroy $far
      }
      set far $near
    }
    $target disconnect
    set own [new_net [string map {\\ "" [ _ ] "" . _} [$latch getName]]_partition]
    $target connect $own
    $pin connect $own
    $other_pin connect $net
  }
  if {$far eq "NULL"} {
    set far [new_net [string map {\\ "" [ _ ] "" . _} [$latch getName]]_q]
    $other_pin connect $far
  }
  lassign [iterm_center $target] x y
  place_new_cell $latch [expr {$x + 4}] $y

  # The tie cell of the latch's reset goes along if it serves nothing else.
  set reset [[$latch findITerm RESET_B] getNet]
  set tie [driver_iterm $reset]
  if {$tie ne "" && [llength [$reset getITerms]] == 2} {
    place_new_cell [$tie getInst] [expr {$x + 4}] $y
  }
  return $far
}

# Chain-end lockup latch of a partition
# The RTL ties the latch's data input low. The tie goes, the chain's last flop
# drives the latch, and the latch goes beside that flop, where the clock stage
# hangs it on the flop's own leaf.
proc end_on_lockup_latch {latch last_flop} {
  set data [$latch findITerm D]
  set tie_net [$data getNet]
  $data disconnect
  if {$tie_net ne "NULL"} {
    set tie [driver_iterm $tie_net]
    if {$tie ne ""} {
      drop_unloaded [$tie getInst]
    } elseif {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
      odb::dbNet_destroy $tie_net
    }
  }
  $data connect [[$last_flop findITerm Q] getNet]
  lassign [inst_center $last_flop] x y
  place_new_cell $latch [expr {$x + 4}] $y

  set reset [[$latch findITerm RESET_B] getNet]
  set tie [driver_iterm $reset]
  if {$tie ne "" && [llength [$reset getITerms]] == 2} {
    place_new_cell [$tie getInst] [expr {$x + 4}] $y
  }
}

# Net on a partition's pin, made if the pin has none
proc partition_pin_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [string map {\\ "" [ _ ] "" . _} [$inst getName]_$pin_name]]
    $iterm connect $net
  } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    error "scan: [$inst getName]/$pin_name already drives [$net getName]"
  }
  return $net
}

# Lockup latch clocks
# A lockup latch holds only when it closes no later than the flop that feeds
# it launches. On a leaf of its own the latch was clocked later than its flop,
# took the new value on the same edge and missed hold in shift. Once the tree
# is built, every latch that a scan flop feeds is hung on that flop's leaf
# net. Its D input then meets hold by the flop's clock to output.
proc hang_lockup_latches {} {
  global scan_twin lockup_master
  set scan_masters {}
  foreach plain [array names scan_twin] {
    lappend scan_masters $scan_twin($plain)
  }
  set moved 0
  foreach latch [instances_of $lockup_master] {
    set data_net [[$latch findITerm D] getNet]
    if {$data_net eq "NULL"} {
      continue
    }
    set driver [driver_iterm $data_net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $scan_masters} {
      continue
    }
    set leaf [[[$driver getInst] findITerm CLK] getNet]
    set clock_pin [$latch findITerm GATE_N]
    set old [$clock_pin getNet]
    if {$old ne $leaf} {
      $clock_pin disconnect
      $clock_pin connect $leaf
      set old_driver [driver_iterm $old]
      if {$old_driver ne ""} {
        drop_unloaded [$old_driver getInst]
      }
      incr moved
    }
    puts "scan: [$latch getName] clocked from [$leaf getName], the leaf of [[$driver getInst] getName]"
  }
  return $moved
}

# Removes a driver whose output has nothing left to drive, and any tie cell
# that then drives nothing
proc drop_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        return
      }
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      drop_unloaded [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# The RTL ties each scan output low. The tie's driver is taken off the port
# net and a buffer from the chain's last register drives the port instead.
proc drive_scan_out {port data_net} {
  global scan_port_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [driver_iterm $port_net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    $driver disconnect
    drop_unloaded $inst
  }
  lassign [bterm_center $bterm] x y
  set name [string map {[ _ ] ""} $port]_driver
  set buffer [new_cell $scan_port_buffer $name $x $y]
  [$buffer findITerm A] connect $data_net
  [$buffer findITerm X] connect $port_net
}

proc report_chain {channel index flops} {
  puts $channel [format "chain %2d  %5d flops  first %s  last %s" $index [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Scan enable tree
# The enable is held constant in both modes' constraints, so the repairs
# leave its net alone. Whatever buffers and inverters it has are removed and
# a tree is built by recursive bisection of the loads, fanout at most
# max_fanout. Loads that took the enable inverted get a tree of their own
# behind one inverter.
proc collect_loads {net inverted loads_var cells_var} {
  upvar $loads_var loads $cells_var cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    set buffer [expr {$cell ne "" && [get_property $cell is_buffer]}]
    set inverter [expr {$cell ne "" && [get_property $cell is_inverter]}]
    if {$buffer || $inverter} {
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          collect_loads [$output getNet] [expr {$inverted ^ $inverter}] loads cells
        }
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
}

proc bisect_loads {items max_fanout} {
  if {[llength $items] <= $max_fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {int(ceil([llength $items] / double($max_fanout)))}]
  set first [expr {int(ceil($groups / 2.0)) * $max_fanout}]
  if {$first >= [llength $items]} {
    set first [expr {[llength $items] / 2}]
  }
  return [concat [bisect_loads [lrange $sorted 0 [expr {$first - 1}]] $max_fanout] \
    [bisect_loads [lrange $sorted $first end] $max_fanout]]
}

proc grow_tree {root name_stem iterms buffer_master max_fanout} {
  set level {}
  foreach iterm $iterms {
    lappend level [list $iterm {*}[iterm_center $iterm]]
  }
  set depth 0
  set count 0
  while {[llength $level] > $max_fanout} {
    incr depth
    set next {}
    foreach group [bisect_loads $level $max_fanout] {
      set x 0.0
      set y 0.0
      foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name ${name_stem}_tree_${depth}_$count
      set buffer [new_cell $buffer_master $name $x $y]
      set out [new_net ${name}_out]
      [$buffer findITerm X] connect $out
      foreach item $group {
        [lindex $item 0] connect $out
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set level $next
  }
  # The root's own driver may be a weak gate or a far port, so a strong
  # buffer beside it drives the top of the tree.
  if {$depth > 0 && [llength $level] > 1} {
    set driver [driver_iterm $root]
    if {$driver ne ""} {
      lassign [inst_center [$driver getInst]] x y
    } else {
      lassign [bterm_center [lindex [$root getBTerms] 0]] x y
    }
    set buffer [new_cell $::tree_root_buffer ${name_stem}_tree_root $x $y]
    set out [new_net ${name_stem}_tree_root_out]
    [$buffer findITerm X] connect $out
    foreach item $level {
      [lindex $item 0] connect $out
    }
    set level [list [list [$buffer findITerm A] $x $y]]
    incr count
  }
  foreach item $level {
    [lindex $item 0] connect $root
  }
  puts "tree: $name_stem tree of $count buffers, $depth levels, [llength $iterms] loads"
}

proc build_buffer_tree {net_name buffer_master max_fanout} {
  global scan_tree_inverter
  set block [ord::get_db_block]
  set root [$block findNet $net_name]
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
  set plain {}
  set inverted {}
  foreach load $loads {
    lassign $load iterm flipped
    $iterm disconnect
    if {$flipped} {
      lappend inverted $iterm
    } else {
      lappend plain $iterm
    }
  }
  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  grow_tree $root $net_name $plain $buffer_master $max_fanout
  if {[llength $inverted]} {
    set x 0.0
    set y 0.0
    foreach iterm $inverted {
      lassign [iterm_center $iterm] load_x load_y
      set x [expr {$x + $load_x / [llength $inverted]}]
      set y [expr {$y + $load_y / [llength $inverted]}]
    }
    set inverter [new_cell $scan_tree_inverter ${net_name}_inverter $x $y]
    set inverted_net [new_net ${net_name}_inverted_out]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted_net
    grow_tree $inverted_net ${net_name}_inverted $inverted $buffer_master $max_fanout
  }
}

# Reset and test enable trees
# Every net that drives reset pins (or the pins named), through buffers and
# inverters, of at least min_loads cells is rebuilt as a balanced tree from
# its first driver that is neither.
proc tree_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc rebuild_reset_trees {min_loads buffer_master max_fanout {pin_name RESET_B} {masters *}} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $masters [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    dict incr counts [[tree_root $pin] getName]
  }
  dict for {name loads} $counts {
    if {$loads >= $min_loads} {
      build_buffer_tree $name $buffer_master $max_fanout
    }
  }
}
