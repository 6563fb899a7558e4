# Damaged copy of a database with spare cells: SPARE_DAMAGE names the damage

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
read_libraries slow
read_db $::env(SPARE_DAMAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set group spare_control_01
set mode $::env(SPARE_DAMAGE)

# The flow holds the spares and some nets dont_touch, which odb enforces.
foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch 0
}

proc inst {pattern} {
  foreach found [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$found getName]]} {
      return $found
    }
  }
  error "no instance $pattern"
}

proc tie_net {name} {
  return [[[inst $name] findITerm L_LO] getNet]
}

# Data input of the first register outside the spares
proc logic_pin {} {
  foreach candidate [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$candidate getName]] && [string match sg13g2_sdfrbpq_* [[$candidate getMaster] getName]]} {
      return [$candidate findITerm D]
    }
  }
  error "no register outside the spares"
}

switch $mode {
  untied {
    set iterm [[inst ${group}_nand2_1_1] findITerm A]
    $iterm disconnect
    $iterm connect [[logic_pin] getNet]
    puts "spare damage: ${group}_nand2_1_1/A on [[[logic_pin] getNet] getName]"
  }
  shared_tie {
    set iterm [logic_pin]
    set name [[$iterm getInst] getName]
    $iterm disconnect
    $iterm connect [tie_net ${group}_tie_0]
    puts "spare damage: $name/D on ${group}_tie_0"
  }
  overloaded_tie {
    set target [tie_net ${group}_tie_0]
    foreach iterm [[tie_net ${group}_tie_1] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $target
      }
    }
    puts "spare damage: the loads of ${group}_tie_1 moved to ${group}_tie_0"
  }
  unclocked {
    set iterm [[inst ${group}_sdfrbpq_1_0] findITerm CLK]
    $iterm disconnect
    $iterm connect [tie_net ${group}_tie_3]
    puts "spare damage: ${group}_sdfrbpq_1_0/CLK on ${group}_tie_3"
  }
  inverted_enable {
    set iterm [[inst ${group}_sdfrbpq_1_0] findITerm SCE]
    set enable [$iterm getNet]
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] spare_damage_inverter]
    set inverted [odb::dbNet_create $block spare_damage_inverted]
    [$inverter findITerm A] connect $enable
    [$inverter findITerm Y] connect $inverted
    $iterm disconnect
    $iterm connect $inverted
    puts "spare damage: ${group}_sdfrbpq_1_0/SCE through an inverter"
  }
  loaded_output {
    set load [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] spare_damage_load]
    set net [odb::dbNet_create $block spare_damage_output]
    [[inst ${group}_xor2_1_0] findITerm X] connect $net
    [$load findITerm A] connect $net
    puts "spare damage: ${group}_xor2_1_0/X loaded"
  }
  resized {
    [inst ${group}_nand2_1_0] swapMaster [$db findMaster sg13g2_nand2_2]
    puts "spare damage: ${group}_nand2_1_0 resized to sg13g2_nand2_2"
  }
  removed {
    set removed [inst spare_core_*_mux2_1_0]
    puts "spare damage: [$removed getName] removed"
    odb::dbInst_destroy $removed
  }
  moved {
    set moved [inst ${group}_buf_8_0]
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation $x [expr {$y + round($row_height * [$block getDefUnits])}]
    $moved setPlacementStatus FIRM
    puts "spare damage: ${group}_buf_8_0 one row up"
  }
  touchable {
    puts "spare damage: ${group}_a21oi_1_0 no longer dont_touch"
  }
  far_from_control {
    # Every group whose first cell lies within 260 um of a control unit's
    # median register goes, from the database and from a copy of the list.
    set dbu [$block getDefUnits]
    set units {}
    foreach pattern {u_updater.* g_code*} {
      set xs {}
      set ys {}
      foreach candidate [$block getInsts] {
        if {[string match $pattern [$candidate getName]] && [[$candidate getMaster] isSequential]} {
          lassign [$candidate getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      set middle [expr {[llength $xs] / 2}]
      lappend units [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
    }
    set near {}
    foreach candidate [$block getInsts] {
      if {[regexp {^(spare_(control|core)_[0-9]+)_tie_0$} [$candidate getName] -> name]} {
        lassign [$candidate getLocation] x y
        foreach unit $units {
          if {hypot($x - [lindex $unit 0], $y - [lindex $unit 1]) < 260.0 * $dbu} {
            lappend near $name
            break
          }
        }
      }
    }
    foreach candidate [$block getInsts] {
      if {[regexp {^(spare_(control|core)_[0-9]+)_} [$candidate getName] -> name] && $name in $near} {
        odb::dbInst_destroy $candidate
      }
    }
    set in [open $::env(SPARE_DAMAGE_GROUPS_IN)]
    set out [open $::env(SPARE_DAMAGE_GROUPS_OUT) w]
    while {[gets $in line] >= 0} {
      if {[lindex $line 0] ni $near} {
        puts $out $line
      }
    }
    close $in
    close $out
    puts "spare damage: [llength $near] groups near the control units removed"
  }
  default {
    error "unknown damage $mode"
  }
}

# Spare gates and ties held again, except where the damage is the hold
foreach object [$block getInsts] {
  set name [$object getName]
  if {[string match spare_* $name] && ![[$object getMaster] isSequential] && !($mode eq "touchable" && $name eq "${group}_a21oi_1_0")} {
    $object setDoNotTouch 1
  }
}

write_db $::env(SPARE_DAMAGE_OUT)
