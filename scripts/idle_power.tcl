# Standard-cell power of one activity window, for scripts/idle_power.sh

set top $::env(POWER_TOP)
set result_file $::env(POWER_RESULT)

# Design
# The stand-alone timer is the default, because the router's timer finds no
# instance for read_spef -path when the name holds brackets
# (g_group[0].u_group). Only the router's timer needs the LEFs.
if {[info commands read_lef] ne ""} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $top

read_spef $::env(POWER_SPEF)
if {[info exists ::env(POWER_PARTITION_SPEF)]} {
  foreach inst [get_cells -quiet -filter "ref_name == element_group" *] {
    read_spef -path [get_full_name $inst] $::env(POWER_PARTITION_SPEF)
  }
}
read_sdc $::env(POWER_SDC)

# Activity
# The simulator writes one record per net of each module instance, not per
# cell pin, which read_saif would only match to the top's ports. Every record
# is therefore given to each pin of its net here. Escaped names and bus bits
# print alike in SAIF, so both readings are tried.
proc find_net {path name} {
  set prefix [expr {$path eq "" ? "" : "[string map {\\. .} $path]/"}]
  foreach leaf [list [string map {\\. .} $name] [string map {\\ ""} $name]] {
    set net [get_nets -quiet $prefix$leaf]
    if {$net ne ""} {
      return $net
    }
  }
  return ""
}

set saif [open $::env(POWER_SAIF)]
set scope [split $::env(POWER_SCOPE) /]
set unit_s 1e-12
set duration 0
set stack {}
set records 0
set nets_found 0
while {[gets $saif line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE (\d+) ?(\w+)\)} $line -> value unit]} {
    set unit_s [expr {$value * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
  } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend stack $name
  } elseif {[regexp {^\((NET|PORT)$} $line]} {
    lappend stack ""
  } elseif {$line eq ")"} {
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line \
               -> name low high unknown toggles]} {
    set instances [lsearch -all -inline -not -exact $stack ""]
    if {[lrange $instances 0 [expr {[llength $scope] - 1}]] ne $scope} {
      continue
    }
    incr records
    set path [join [lrange $instances [llength $scope] end] /]
    set net [find_net $path $name]
    set pins {}
    if {$net ne ""} {
      incr nets_found
      set pins [get_pins -quiet -of_objects $net]
    }
    if {$path eq ""} {
      lappend pins {*}[lmap port [get_ports -quiet [string map {\\ ""} $name]] {sta::get_port_pin $port}]
    }
    if {$duration <= 0} {
      error "power: no DURATION ahead of the first record"
    }
    set density [expr {$toggles / ($duration * $unit_s)}]
    set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.5}]
    foreach pin $pins {
      sta::set_power_pin_activity $pin $density $duty
    }
  }
}
close $saif
puts "power: $records records below $::env(POWER_SCOPE), $nets_found nets found"

# Annotation
# Cell pins are counted one by one, by the origin of the activity that power
# uses, because the summary of report_activity_annotation counts another set
# of pins than it annotates. Pins without a record are listed.
set annotated 0
set unannotated 0
set listing [open $result_file.unannotated w]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  if {$origin eq "user"} {
    incr annotated
  } else {
    incr unannotated
    puts $listing "[get_full_name $pin] $origin"
  }
}
close $listing

# Power
# design_power gives internal, switching, leakage and total for the design and
# then for the groups sequential, combinational, clock, macro and pad.
report_power
set power [sta::design_power [sta::cmd_scene]]
set groups {total sequential combinational clock macro pad}
set figures {}
foreach group $groups index {0 1 2 3 4 5} {
  foreach kind {internal switching leakage total} offset {0 1 2 3} {
    dict set figures $group $kind [lindex $power [expr {4 * $index + $offset}]]
  }
}
set channel [open $result_file w]
foreach kind {internal switching leakage total} {
  set cells [expr {[dict get $figures total $kind] - [dict get $figures macro $kind] - [dict get $figures pad $kind]}]
  puts $channel [format "cells_%s_mw %.4f" $kind [expr {$cells * 1e3}]]
}
puts $channel [format "clock_mw %.4f" [expr {[dict get $figures clock total] * 1e3}]]
puts $channel [format "macro_mw %.4f" [expr {[dict get $figures macro total] * 1e3}]]
puts $channel [format "duration_ns %.1f" [expr {$duration * $unit_s * 1e9}]]
puts $channel "records $records"
puts $channel "pins_annotated $annotated"
puts $channel "pins_unannotated $unannotated"
close $channel
