# Floorplan and scan check of one placed level
# CHECK_DEF may name another placed DEF than the level's own.

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/die.tcl

set passed 0
set failed 0
proc check {name condition detail} {
  global passed failed
  if {$condition} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc require_file {path} {
  if {![file exists $path]} {
    puts "FAIL inputs: $path is missing"
    puts "floorplan check: 0 passed, 1 failed"
    exit 1
  }
}

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place.def"}]
set floorplan_def $build_dir/floorplan.def
require_file $placed_def
require_file $floorplan_def
if {$level ne $partition_master} {
  require_file $partition_dir/floorplan.def
  require_file $partition_dir/$partition_master.lef
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [kit_view lef $master]
}
if {$level ne $partition_master} {
  read_lef $partition_dir/$partition_master.lef
}
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}
proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Cell and macro area of a DEF, from its components and the loaded masters
proc def_areas {path} {
  global db
  set cells 0.0
  set macros 0.0
  set handle [open $path]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "no LEF for $name"
      }
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
      } else {
        set cells [expr {$cells + $area}]
      }
    }
  }
  close $handle
  return [list $cells $macros]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# Outline
if {$level eq $partition_master} {
  check outline [expr {abs($die_w - $partition_width) < 0.01 && abs($die_h - $partition_height) < 0.01}] \
    [format "die %.2f x %.2f um, derived %.2f x %.2f" $die_w $die_h $partition_width $partition_height]
} else {
  set aspect [expr {max($die_w, $die_h) / min($die_w, $die_h)}]
  set area [expr {$die_w * $die_h / 1e6}]
  check outline [expr {abs($die_w - $die_width) < 0.01 && abs($die_h - $die_height) < 0.01}] \
    [format "die %.2f x %.2f um, derived %.2f x %.2f" $die_w $die_h $die_width $die_height]
  check aspect_ratio [expr {$aspect <= 1.3}] [format "%.3f, limit 1.3" $aspect]
  check die_area [expr {$area <= 7.0}] [format "%.3f mm2, limit 7" $area]
}

# Utilization
set core_area [box_area $core]
if {$level ne $partition_master} {
  lassign [def_areas $partition_dir/floorplan.def] partition_cells partition_macros
  lassign [def_areas $floorplan_def] top_cells top_macros
  set partitions [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] $partition_master]]
  set top_macros [expr {$top_macros - $partitions * $partition_width * $partition_height}]
  set block_area [expr {$partitions * ($partition_cells + $partition_macros) + $top_cells + $top_macros}]
  set start [expr {$block_area / $core_area}]
  check block_utilization [expr {abs($start - $starting_utilization) <= 0.02}] \
    [format "%.3f of the core from the scan-inserted netlists, target %.2f +- 0.02" $start $starting_utilization]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
  }
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set blocked [expr {$blocked + [box_area [$blockage getBBox]]}]
  }
}
set free_area [expr {$core_area - $macro_area - $blocked}]
set level_use [expr {$cell_area / $free_area}]
check level_utilization [expr {$level_use <= 0.80}] \
  [format "placed cells take %.3f of the free core (%.0f of %.0f um2), limit 0.80" $level_use $cell_area $free_area]

# Macros
set partition_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  check macro_inside:$name [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getPlacementStatus] within the core"
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$level eq $partition_master} {
    # North row pins face south (R0), south row pins face north (MX)
    set north [expr {$middle > ([$core yMin] + [$core yMax]) / 2.0}]
    set wanted [expr {$north ? "R0" : "MX"}]
    lappend partition_rows [list $north [um [$box xMin]] [um [$box xMax]] $name]
  } else {
    set wanted R0
  }
  check macro_orientation:$name [expr {$orient eq $wanted}] "$orient, wanted $wanted"
}

# Gaps between the macros of a row
if {$level eq $partition_master} {
  foreach row {1 0} {
    set spans [lsort -real -index 1 [lsearch -all -inline -index 0 $partition_rows $row]]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [expr {[lindex $spans $i 1] - [lindex $spans [expr {$i - 1}] 2]}]
      check macro_gap:[lindex $spans $i 3] [expr {$gap >= $macro_gap_min}] \
        [format "%.1f um to its west neighbour, least %.0f" $gap $macro_gap_min]
    }
  }
}

# Keep-outs
set hard {}
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend hard [$blockage getBBox]
  } else {
    incr partial
  }
}
if {$level eq $partition_master} {
  check keepouts [expr {$partial >= 4}] "$partial density-limited blockages in the macro gaps, 4 wanted"
} else {
  check keepouts [expr {[llength $hard] >= 4 && $partial >= 1}] \
    "[llength $hard] channel blockages (4 wanted) and $partial bus-lane blockage (1 wanted)"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $hard {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      incr intruders
      break
    }
  }
}
check keepout_cells [expr {$intruders == 0}] "$intruders cells inside hard blockages"

# Pin sides
if {$level eq $partition_master} {
  set sides {
    {lane_in_*} left
    {*} right
  }
} else {
  set sides {
    {elem_in_*} left
    {corr_out_* cal_beam_*} right
    {inj_*} top
    {ahb_* scan_* test_mode clk_* rst_*} bottom
  }
}
set wrong {}
set signal_layers_ok 1
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]} {
        set signal_layers_ok 0
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + 1000} {
        set side left
      } elseif {$x >= [$die xMax] - 1000} {
        set side right
      } elseif {$y <= [$die yMin] + 1000} {
        set side bottom
      } else {
        set side top
      }
      foreach {patterns wanted} $sides {
        set hit 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set hit 1
          }
        }
        if {$hit} {
          if {$side ne $wanted} {
            lappend wrong "$name on $side"
          }
          break
        }
      }
    }
  }
}
check pin_sides [expr {[llength $wrong] == 0}] \
  "[llength $wrong] pins off their edge[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# Routing layers
set supply_layers [lsort -unique $supply_layers]
set supply_wanted [expr {$level eq $partition_master ? "TopMetal1" : "TopMetal2"}]
check routing_layers [expr {$max_signal_layer eq "Metal5" && $signal_layers_ok}] \
  "signals up to $max_signal_layer, no signal pin above it"
check supply_pins [expr {$supply_layers eq $supply_wanted}] "supply pins on $supply_layers, wanted $supply_wanted"
set high_wires 0
set max_level [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
      incr high_wires
      break
    }
  }
}
check signal_wires [expr {$high_wires == 0}] "$high_wires signal nets with wires above $max_signal_layer"

# Scan
set plain 0
set scan 0
set loose 0
set enable [[$block findBTerm scan_en] getNet]
# The enable net may have been buffered by buffers or inverter pairs, so
# each net is traced back to the port: 1 is the enable, -1 its complement,
# 0 anything else.
array set from_enable [list $enable 1]
proc enable_polarity {net} {
  global from_enable
  if {[info exists from_enable($net)]} {
    return $from_enable($net)
  }
  set from_enable($net) 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input [[$inst findITerm A] getNet]
    if {[string match sg13g2_buf_* $master] && $input ne "NULL"} {
      set from_enable($net) [enable_polarity $input]
    } elseif {[string match sg13g2_inv_* $master] && $input ne "NULL"} {
      set from_enable($net) [expr {-[enable_polarity $input]}]
    }
  }
  return $from_enable($net)
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists scan_twin($master)]} {
    incr plain
  } elseif {[lsearch -exact [array get scan_twin] $master] >= 0} {
    incr scan
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [enable_polarity $net] != 1} {
      incr loose
    }
  }
}
set chains [expr {$level eq $partition_master ? 2 : 10}]
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
check scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops left"
check scan_enable [expr {$loose == 0}] "$loose scan flops whose enable is not scan_en"
check scan_ports [expr {$scan_ports == $chains}] "$scan_ports scan inputs for $chains chains"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
