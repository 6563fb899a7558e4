# Final utilization of one routed level, and of the whole block at the top
# The starting figure, from the scan-inserted netlists, is the floorplan
# check's block_utilization. UTILIZATION_DB and UTILIZATION_PARTITION_DEF may
# name other inputs than the levels' final ones.

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
set_thread_count 4

set database [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : "$build_dir/final.odb"}]
set partition_def [expr {[info exists ::env(UTILIZATION_PARTITION_DEF)] ? $::env(UTILIZATION_PARTITION_DEF) : "$partition_dir/final.def"}]

proc fail {message} {
  puts "utilization: FAIL, $message"
  exit 1
}

set inputs [list $database]
if {$level ne $partition_master} {
  lappend inputs $partition_def $partition_dir/$partition_master.lef
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

if {[catch {
  read_libraries slow
  read_db $database
} message]} {
  fail "cannot load $database: $message"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}

proc box_area {box} {
  global dbu
  return [expr {([$box xMax] - [$box xMin]) / $dbu * ([$box yMax] - [$box yMin]) / $dbu}]
}

# Areas of the level
# Fill cells are counted apart, because they only take what the rows leave.
set cells 0.0
set cell_count 0
set fill 0.0
set memories 0.0
set partitions 0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master getName] eq $partition_master} {
    incr partitions
    set partition_area [expr {$partition_area + $area}]
    set partition_outline $area
  } elseif {[$master isBlock]} {
    set memories [expr {$memories + $area}]
  } elseif {[$master isFiller]} {
    set fill [expr {$fill + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr cell_count
  }
}
set core [box_area [$block getCoreArea]]
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set blocked [expr {$blocked + [box_area [$blockage getBBox]]}]
  }
}
set free [expr {$core - $memories - $partition_area - $blocked}]
if {$core <= 0 || $free <= 0 || $cell_count == 0} {
  fail "no core, free area or cells in $database"
}

set rows {}
lappend rows [list "$level cells over the free core" $cells $free [expr {$cells / $free}]]
lappend rows [list "$level cells and memories over its core" [expr {$cells + $memories}] $core [expr {($cells + $memories) / $core}]]
lappend rows [list "$level cells and fill over the free core" [expr {$cells + $fill}] $free [expr {($cells + $fill) / $free}]]

# Whole block
# The partition's cells are taken from its final DEF, whose masters the
# partition's LEF and the kit's have already loaded.
if {$level ne $partition_master} {
  if {$partitions == 0} {
    fail "no $partition_master instance in $database"
  }
  set partition_cells 0.0
  set partition_memories 0.0
  set components 0
  set handle [open $partition_def]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)} $line -> declared]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set inside 0
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        close $handle
        fail "no LEF for $name in $partition_def"
      }
      incr components
      if {[$master isBlock]} {
        set partition_memories [expr {$partition_memories + [master_area $master]}]
      } elseif {![$master isFiller]} {
        set partition_cells [expr {$partition_cells + [master_area $master]}]
      }
    }
  }
  close $handle
  if {![info exists declared] || $components != $declared || $inside} {
    fail "read $components of [expr {[info exists declared] ? $declared : 0}] components of $partition_def"
  }
  set all [expr {$partitions * ($partition_cells + $partition_memories) + $cells + $memories}]
  lappend rows [list "$partition_master cells and memories, one copy" [expr {$partition_cells + $partition_memories}] \
    $partition_outline [expr {($partition_cells + $partition_memories) / $partition_outline}]]
  lappend rows [list "block, every level, over the top's core" $all $core [expr {$all / $core}]]
}

puts "Final utilization of $level from $database"
puts [format "%-48s %12s %12s %8s" figure area_um2 over_um2 share]
foreach row $rows {
  puts [format "%-48s %12.0f %12.0f %8.3f" {*}$row]
}
puts [format "utilization: PASS, %s final %.3f of the free core%s" $level [lindex $rows 0 3] \
  [expr {$level ne $partition_master ? [format ", block %.3f of the core" [lindex $rows end 3]] : ""}]]
