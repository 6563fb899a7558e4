# Standard-cell power of one activity window, for each level and the whole block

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

# Parasitics of the top, then of each partition instance
read_spef $::env(POWER_SPEF)
set partitions {}
foreach inst [get_cells -quiet -filter "ref_name == $::env(POWER_PARTITION)" *] {
  lappend partitions [get_full_name $inst]
  read_spef -path [get_full_name $inst] $::env(POWER_PARTITION_SPEF)
}
if {[llength $partitions] == 0} {
  error "power: no instance of $::env(POWER_PARTITION) in $top"
}
read_sdc $::env(POWER_SDC)

# Drivers without parasitics count only where their net has a load. Unused
# input ports and unused memory outputs have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
set unextracted 0
foreach line [split $parasitics \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    puts "power: no parasitics on the net of $name"
    incr unextracted
  }
}
puts "power: $unextracted loaded drivers without parasitics"

# Memory outputs
# The timer propagates activity only from the inputs, registers and clock
# gates, so the nets that a memory output drives keep none, even where the
# run gave them a record. Each memory output is therefore taken off its net,
# and the loads left on it take the run's activity as starting points. That
# changes the memory's own power, which is not counted here, and the input
# slew of those loads, which becomes ideal.
set memories 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || ![get_property [get_property $inst liberty_cell] is_memory]} {
    continue
  }
  incr memories
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      disconnect_pin $net $pin
    }
  }
}
puts "power: outputs of $memories memories taken off their nets"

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

# Nets whose whole record goes to the result, to judge the window's state
set watched {}
foreach name $::env(POWER_WATCH_TOP) {
  dict set watched [list "" $name] {}
}
foreach name $::env(POWER_WATCH_PARTITION) {
  foreach partition $partitions {
    dict set watched [list $partition $name] {}
  }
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
    set key [list [string map {\\ ""} $path] [string map {\\ ""} $name]]
    if {[dict exists $watched $key]} {
      dict set watched $key [list $low $high $unknown $toggles]
    }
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
      set recorded($pin) $density
    }
  }
}
close $saif
puts "power: $records records below $::env(POWER_SCOPE), $nets_found nets found"

# Level of an instance: the partition instance that holds it, or top
proc level_of {name} {
  global partitions
  set slash [string first / $name]
  if {$slash < 0} {
    return top
  }
  set head [string range $name 0 [expr {$slash - 1}]]
  if {$head in $partitions} {
    return $head
  }
  error "power: $name lies in no partition instance"
}

# Power and annotation of each instance
# Memories are kept apart, so that each level's figure holds standard cells
# only. A cell whose outputs are all in a clock network counts as clock, as
# in the design's own summary.
# A standard-cell pin counts as annotated where the timer uses the run's own
# record, or where it takes a clock's activity that equals the record (an
# ungated clock net, which it does not fill in from the records). Any other
# pin is listed with its origin, the activity used and the record's.
set scene [sta::cmd_scene]
set kinds {internal switching leakage total}
set levels [list top {*}$partitions]
foreach level $levels {
  foreach group {cells clock macro} {
    foreach kind $kinds {
      dict set figures $level $group $kind 0.0
    }
  }
  dict set counts $level 0
  dict set annotated $level 0
  dict set unannotated $level 0
}
set listing [open $result_file.unannotated w]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set cell [get_property $inst liberty_cell]
  if {$cell eq ""} {
    error "power: [get_full_name $inst] has no Liberty cell"
  }
  set level [level_of [get_full_name $inst]]
  set power [sta::instance_power $inst $scene]
  if {[get_property $cell is_memory]} {
    set groups macro
  } else {
    set groups cells
    dict incr counts $level
    set clock_outputs 0
    set outputs 0
    foreach pin [get_pins -quiet -of_objects $inst] {
      set direction [get_property $pin direction]
      if {$direction eq "internal"} {
        continue
      }
      if {$direction eq "output"} {
        incr outputs
        if {[sta::is_clock $pin]} {
          incr clock_outputs
        }
      }
      lassign [get_property $pin activity] density duty origin
      if {$origin eq "user"
          || ($origin eq "clock" && [info exists recorded($pin)]
              && abs($density - $recorded($pin)) <= 0.01 * $recorded($pin))} {
        dict incr annotated $level
      } else {
        dict incr unannotated $level
        puts $listing [format "%s %s %.4g %s" [get_full_name $pin] $origin $density \
                         [expr {[info exists recorded($pin)] ? $recorded($pin) : "-"}]]
      }
    }
    if {$clock_outputs > 0 && $clock_outputs == $outputs} {
      lappend groups clock
    }
  }
  foreach group $groups {
    foreach kind $kinds value $power {
      dict set figures $level $group $kind [expr {[dict get $figures $level $group $kind] + $value}]
    }
  }
}
close $listing

# The design's summary, for a cross-check of the sums above
report_power
set design [sta::design_power $scene]
set design_cells [expr {[lindex $design 3] - [lindex $design 19] - [lindex $design 23]}]

# Results, in mW
set channel [open $result_file w]
puts $channel [format "duration_ns %.1f" [expr {$duration * $unit_s * 1e9}]]
puts $channel "records $records"
puts $channel "nets_found $nets_found"
puts $channel "unextracted_drivers $unextracted"
puts $channel [format "design_cells_mw %.4f" [expr {$design_cells * 1e3}]]
foreach level $levels {
  set line "level $level cells [dict get $counts $level]"
  foreach group {cells clock macro} {
    foreach kind $kinds {
      append line [format " %s_%s_mw %.4f" $group $kind [expr {[dict get $figures $level $group $kind] * 1e3}]]
    }
  }
  append line " pins_annotated [dict get $annotated $level] pins_unannotated [dict get $unannotated $level]"
  puts $channel $line
}
# Watched nets: time low, high and unknown in ns, then the toggle count
dict for {key record} $watched {
  lassign $key path name
  if {$record eq ""} {
    set record {- - - -}
  } else {
    lassign $record low high unknown toggles
    set record [lmap time [list $low $high $unknown] {format %.1f [expr {$time * $unit_s * 1e9}]}]
    lappend record $toggles
  }
  puts $channel "watch [expr {$path eq "" ? "top" : $path}] $name $record"
}
close $channel
