# Shared procedures of the layout stages

# A session that repairs hold reads the slow and fast corners together.
proc read_libraries {corners} {
  global tech_lef cell_lef sram_masters cell_corner sram_corner
  global level partition_master partition_dir
  set ::session_corners $corners
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef [kit_view lef $master]
  }
  if {$level ne $partition_master} {
    read_lef $partition_dir/$partition_master.lef
  }
  foreach corner $corners {
    set files [list [kit_view lib $cell_corner($corner)]]
    foreach master $sram_masters {
      lappend files [kit_view lib ${master}_$sram_corner($corner)]
    }
    if {$level ne $partition_master} {
      lappend files $partition_dir/${partition_master}_$corner.lib
    }
    foreach file $files {
      if {$several} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# The constraints read the long-life set-up, whose hold derate follows the
# corner of the session. A session with both corners takes the fast corner's
# further early derate of data at both, so that hold repair at the fast corner
# times as sign-off does. Only hold at the slow corner is judged more strictly.
proc read_constraints {corners} {
  if {[llength $corners] == 1} {
    set ::LONGLIFE_ROLE $corners
  } else {
    set ::LONGLIFE_ROLE [expr {"fast" in $corners ? "fast" : ""}]
  }
  read_sdc $::env(SDC_FILE)
}

# Wire and via resistance
# The platform's RC set-up, which the estimates use, gives every via 2 ohms a
# cut and writes that figure into the database, where extraction reads it as
# ohms and so sees 0.002. Estimates that took the technology LEF's 20 ohms a
# cut overbuffered the top at global route (1,242 slew misses after routing),
# so they keep the platform's figures.
proc read_rc_rules {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc lef_cut_resistances {} {
  global tech_lef
  set channel [open $tech_lef]
  set cuts {}
  set layer ""
  set cut 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $channel
  return $cuts
}

# Extraction
# The layout is extracted from its DEF by OpenROAD's extractor with the
# technology LEF's via resistance, as sign-off does. The router's own
# extraction gave the same resistance but about 10% less load on long nets,
# and timing 0.22 ns better than sign-off's on the top's worst path.
proc extract_wires {def spef} {
  global spef_scale tech_lef cell_lef sram_masters level partition_master partition_dir extraction_rules
  set lefs [list $tech_lef $cell_lef]
  foreach master $sram_masters {
    lappend lefs [kit_view lef $master]
  }
  if {$level ne $partition_master} {
    lappend lefs $partition_dir/$partition_master.lef
  }
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_CUTS) [lef_cut_resistances]
  set ::env(EXTRACT_RULES) $extraction_rules
  exec {*}$::env(EXTRACTOR) $::env(FLOW_DIR)/common/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast typ} {
    scale_spef $spef [corner_spef $spef $corner] $spef_scale($corner)
  }
  read_extracted $spef
}

# Sign-off times the slow corner on 1.12 and the fast corner on 0.88 of the
# extracted capacitance, which the flow's timing takes too: each corner gets a
# copy of the SPEF with its capacitance unit scaled.
array set spef_scale {
  slow 1.12
  fast 0.88
  typ  1.0
}

proc corner_spef {spef corner} {
  return "[file rootname $spef]_$corner.spef"
}

proc scale_spef {spef copy factor} {
  set in [open $spef]
  set out [open $copy w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $factor}] $unit"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}

# The corners of the session each read their own copy.
proc read_extracted {spef} {
  if {[llength $::session_corners] == 1} {
    read_spef [corner_spef $spef $::session_corners]
    return
  }
  foreach corner $::session_corners {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

proc load_stage {stage corners} {
  global build_dir
  read_libraries $corners
  read_db $build_dir/$stage.odb
  read_constraints $corners
  read_rc_rules
}

# Electrical repair of every net
# The constraints hold scan_en and test_mode constant, and the repair leaves
# constant nets alone, while sign-off judges their edges too. The case
# analysis is lifted for the repair and read again after it.
proc repair_all_nets {corners} {
  global slew_margin cap_margin
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_constraints $corners
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Instances of a master, ordered by the index in their names
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_by_index $found]
}

proc name_index {inst} {
  set digits [regexp -all -inline {[0-9]+} [$inst getName]]
  return [expr {[llength $digits] ? [lindex $digits 0] : 0}]
}

proc compare_by_index {a b} {
  return [expr {[name_index $a] - [name_index $b]}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Placement blockage with an optional density cap (0 blocks fully)
proc block_placement {x1 y1 x2 y2 {max_density 0}} {
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  if {$max_density > 0} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $max_density
  } else {
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}

# Ports of a group in their bus order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Stacks pin groups along a stretch of one edge, each in a share of the
# stretch that follows its pin count, in the order given.
proc place_pin_groups {edge begin end groups} {
  set total 0
  foreach group $groups {
    incr total [llength [ports_matching $group]]
  }
  if {$total == 0} {
    return
  }
  set position $begin
  foreach group $groups {
    set names [ports_matching $group]
    if {![llength $names]} {
      continue
    }
    set length [expr {($end - $begin) * [llength $names] / double($total)}]
    set region [format "%s:%.2f-%.2f" $edge $position [expr {$position + $length}]]
    set_io_pin_constraint -pin_names $names -region $region
    set position [expr {$position + $length}]
  }
}
