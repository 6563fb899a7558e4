# Scan chain trace
# Each chain is followed from its scan_in port through the scan data pins,
# lockup latches and partition chains to its scan_out port, through any
# buffers and inverter pairs that the repairs put in. A net on the way must
# reach exactly one next element of the chain, and a partition chain must have
# a lockup latch right before and right after it. The latch after it is the
# partition's own, which ends each of its chains, so the top takes it from
# the partition's timing view. A latch that a flop feeds must be clocked from
# that flop's leaf once the tree is built, and from the same clock before.

# Chain elements that a net reaches, directly or through buffer and
# inverter trees, each with the parity of the inverters on the way
proc chain_successors {net {inverted 0}} {
  global scan_twin lockup_master partition_master
  set scan_masters {}
  foreach plain [array names scan_twin] {
    lappend scan_masters $scan_twin($plain)
  }
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $scan_masters && $pin eq "SCD"} {
      lappend next [list flop $inst Q $inverted]
    } elseif {$master eq $lockup_master && $pin eq "D"} {
      lappend next [list latch $inst Q $inverted]
    } elseif {$master eq $partition_master && [string match scan_in* $pin]} {
      lappend next [list partition $inst [string map {scan_in scan_out} $pin] $inverted]
    } else {
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$cell eq ""} {
        continue
      }
      foreach {kind output flips} {is_buffer X 0 is_inverter Y 1} {
        if {[get_property $cell $kind] && [$inst findITerm $output] ne "NULL"} {
          set out_net [[$inst findITerm $output] getNet]
          if {$out_net ne "NULL"} {
            lappend next {*}[chain_successors $out_net [expr {$inverted ^ $flips}]]
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend next [list port [$bterm getName] "" $inverted]
    }
  }
  return $next
}

# A partition pin that a latch drives changes on the falling clock edge
# alone, which is what its timing view says.
proc latched_partition_pin {pin} {
  global partition_dir partition_master latched_pins
  if {![info exists latched_pins]} {
    set latched_pins {}
    set view $partition_dir/${partition_master}_slow.lib
    if {![file readable $view]} {
      error "scan: cannot read the partition's timing view $view"
    }
    set channel [open $view]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {pin\s*\(\s*"?(scan_out\[[0-9]+\])"?\s*\)\s*\{} $text] {
      set start [string first $match $text]
      set depth 0
      set end $start
      for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        set char [string index $text $index]
        if {$char eq "\{"} {
          incr depth
        } elseif {$char eq "\}"} {
          incr depth -1
          if {$depth == 0} {
            set end $index
            break
          }
        }
      }
      set kinds [lsort -unique [regexp -all -inline {timing_type\s*:\s*\w+} [string range $text $start $end]]]
      dict set latched_pins $name [expr {[llength $kinds] == 1 && [string match {*falling_edge} [lindex $kinds 0]]}]
    }
  }
  return [expr {[dict exists $latched_pins $pin] && [dict get $latched_pins $pin]}]
}

proc clocked_from_leaf {latch flop} {
  set latch_clock [[$latch findITerm GATE_N] getNet]
  set flop_clock [[$flop findITerm CLK] getNet]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    return [expr {$latch_clock eq $flop_clock}]
  }
  return [expr {[clock_root [$latch findITerm GATE_N]] eq [clock_root [$flop findITerm CLK]]}]
}

proc check_scan_chains {report_file} {
  global level partition_master
  set block [ord::get_db_block]
  set channel [open $report_file w]
  set faults 0
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  set ports [lsort -dictionary $ports]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set flops 0
    set latches 0
    set partitions 0
    set last ""
    set end ""
    set previous port
    set visited {}
    while {$end eq ""} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        puts $channel "FAIL $port: net [$net getName] feeds [llength $next] chain elements"
        incr faults
        break
      }
      lassign [lindex $next 0] kind element pin inverted
      if {$inverted} {
        puts $channel "FAIL $port: inverted data at [expr {$kind eq "port" ? $element : [$element getName]}]"
        incr faults
        break
      }
      if {$previous eq "partition" && $kind ne "latch" && ![latched_partition_pin $partition_pin]} {
        puts $channel "FAIL $port: no lockup latch after the partition chain, and $partition_pin is not launched by one"
        incr faults
        break
      }
      if {$previous eq "flop" && $kind eq "latch" && ![clocked_from_leaf $element $last]} {
        puts $channel "FAIL $port: lockup latch [$element getName] is clocked from [[[$element findITerm GATE_N] getNet] getName], not from the leaf of [$last getName]"
        incr faults
        break
      }
      if {$kind eq "port" && $level eq $partition_master && $previous ne "latch"} {
        puts $channel "FAIL $port: the chain does not end on a lockup latch"
        incr faults
        break
      }
      if {$kind eq "partition" && $previous ne "latch"} {
        puts $channel "FAIL $port: no lockup latch before [$element getName]/[string map {scan_out scan_in} $pin]"
        incr faults
        break
      }
      set previous $kind
      if {$kind eq "port"} {
        set end $element
        break
      }
      if {[dict exists $visited [$element getName]/$pin]} {
        puts $channel "FAIL $port: loop at [$element getName]"
        incr faults
        break
      }
      dict set visited [$element getName]/$pin 1
      switch $kind {
        flop {
          incr flops
          set last $element
        }
        latch {
          incr latches
        }
        partition {
          incr partitions
          set partition_pin $pin
        }
      }
      set net [[$element findITerm $pin] getNet]
      if {$net eq "NULL"} {
        puts $channel "FAIL $port: [$element getName]/$pin is not connected"
        incr faults
        break
      }
    }
    if {$end eq ""} {
      continue
    }
    if {$end ne [string map {scan_in scan_out} $port]} {
      puts $channel "FAIL $port: ends at $end"
      incr faults
    } elseif {$last ne "" && [is_first_stage $last]} {
      puts $channel "FAIL $port: ends on synchronizer stage [$last getName]"
      incr faults
    } else {
      puts $channel [format "PASS %-12s %5d flops, %d lockup latches, %d partition chains" \
        $port $flops $latches $partitions]
    }
  }
  puts $channel "scan chain faults: $faults"
  close $channel
  return $faults
}
