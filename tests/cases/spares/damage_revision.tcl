# Damaged copy of a top database with revision cells: REVISION_DAMAGE names the damage

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
read_libraries slow
read_db $::env(REVISION_DAMAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set mode $::env(REVISION_DAMAGE)
set bit 1

# Joined and idle twin of the bit, and its net
foreach side {high low} {
  set pin [expr {$side eq "high" ? "L_HI" : "L_LO"}]
  set cell [$block findInst "u_control_registers.u_revision.g_bit\\\[$bit\\\].u_$side"]
  if {$cell eq "NULL"} {
    error "no u_$side cell of bit $bit"
  }
  set output($side) [$cell findITerm $pin]
  set cells($side) $cell
}
set joined ""
foreach side {high low} {
  set net [$output($side) getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    set joined $side
  }
}
if {$joined eq ""} {
  error "bit $bit has no joined twin"
}
set idle [expr {$joined eq "high" ? "low" : "high"}]
set bit_net [$output($joined) getNet]

# The flow holds the revision cells, their nets and others dont_touch,
# which odb enforces.
foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch 0
}

proc first_register {} {
  foreach candidate [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$candidate getMaster] getName]] && ![string match spare_* [$candidate getName]]} {
      return $candidate
    }
  }
  error "no register"
}

switch $mode {
  flipped {
    $output($joined) disconnect
    $output($idle) connect $bit_net
    puts "revision damage: bit $bit moved from u_$joined to u_$idle"
  }
  idle_loaded {
    set net [$output($idle) getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block revision_damage_idle]
      $output($idle) connect $net
    }
    set load [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] revision_damage_load]
    [$load findITerm A] connect $net
    puts "revision damage: u_$idle of bit $bit loaded"
  }
  reset_joined {
    set register [first_register]
    set iterm [$register findITerm RESET_B]
    $iterm disconnect
    $iterm connect $bit_net
    puts "revision damage: [$register getName]/RESET_B on the net of bit $bit"
  }
  second_driver {
    set extra [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] revision_damage_tie]
    [$extra findITerm L_HI] connect $bit_net
    puts "revision damage: a second tie on the net of bit $bit"
  }
  apart {
    lassign [$cells($idle) getLocation] x y
    $cells($idle) setPlacementStatus PLACED
    $cells($idle) setLocation [expr {$x + 50 * [$block getDefUnits]}] $y
    puts "revision damage: u_$idle of bit $bit 50 um away"
  }
  unread {
    foreach iterm [$bit_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    puts "revision damage: the loads of bit $bit disconnected"
  }
  unrouted {
    if {[$bit_net getWire] eq "NULL"} {
      error "the net of bit $bit has no wires"
    }
    odb::dbWire_destroy [$bit_net getWire]
    puts "revision damage: the wires of bit $bit removed"
  }
  default {
    error "unknown damage $mode"
  }
}

foreach side {high low} {
  $cells($side) setDoNotTouch 1
  set net [$output($side) getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

write_db $::env(REVISION_DAMAGE_OUT)
