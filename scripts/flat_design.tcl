# Flat design of every level for one corner and one mode, with parasitics
# Sourced by flat_timing.tcl and clock_skew.tcl, which set check_name. At the
# partition level the partition is read alone.

# These checks run in the stand-alone timer, because the router's timer finds
# no instance for read_spef -path when the name holds brackets
# (g_group[0].u_group). The timer takes its thread count from its command line
# and reads no LEF, so the settings' calls are stubbed there.
set standalone [expr {[info commands read_lef] eq ""}]
if {$standalone} {
  proc cpu_count {} {
    return 4
  }
  proc set_thread_count {count} {}
}
source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/reports.tcl
set_thread_count 4

set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set constraints_dir [file dirname $::env(SDC_FILE)]

proc fail {message} {
  global check_name level mode corner
  puts "$check_name $level $mode $corner: FAIL, $message"
  exit 1
}

if {![info exists cell_corner($corner)] || $corner eq "typ"} {
  fail "CORNER must be slow or fast"
}
if {$mode ni {func shift}} {
  fail "MODE must be func or shift"
}

# Inputs
set sdc_file $constraints_dir/$level.$mode.sdc
set netlists [list $build_dir/final.v]
# Each corner reads its own copy, whose capacitance is scaled as sign-off scales it
set top_spef $build_dir/final_$corner.spef
if {$level ne $partition_master} {
  lappend netlists $partition_dir/final.v
}
set partition_spef $partition_dir/final_$corner.spef
set libraries [list [kit_view lib $cell_corner($corner)]]
set lefs [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend libraries [kit_view lib ${master}_$sram_corner($corner)]
  lappend lefs [kit_view lef $master]
}
foreach path [concat $netlists $libraries $lefs [list $top_spef $partition_spef $sdc_file]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Netlists
# The partition's own timing view is not read, so that its module in the
# netlist is linked in its place.
if {[catch {
  if {!$standalone} {
    foreach lef $lefs {
      read_lef $lef
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  if {$standalone} {
    link_design $level
  } else {
    link_design -hier $level
  }
} message]} {
  fail "cannot link $level: $message"
}

set partition_instances {}
if {$level ne $partition_master} {
  set declared 0
  set handle [open $build_dir/final.v]
  while {[gets $handle line] >= 0} {
    if {[regexp "^\\s*$partition_master\\s+\\S" $line]} {
      incr declared
    }
  }
  close $handle
  # The router's link gives each copy of the module a name of its own
  # (element_group_<instance>), so copies are found by prefix.
  foreach cell [get_cells -quiet -filter "ref_name =~ ${partition_master}*" *] {
    if {[get_property $cell is_hierarchical] && [string first / [get_full_name $cell]] < 0} {
      lappend partition_instances $cell
    }
  }
  if {$declared == 0 || [llength $partition_instances] != $declared} {
    fail "linked [llength $partition_instances] of $declared $partition_master instances"
  }
}

# Parasitics
if {[catch {
  read_spef $top_spef
  foreach instance $partition_instances {
    read_spef -path [get_full_name $instance] $partition_spef
  }
} message]} {
  fail "cannot read the parasitics: $message"
}

# A driver without parasitics fails unless its net has no load, as on a
# spare inverter whose output the router never wired.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report"
}
set missing {}
set loadless 0
set pin_lines ""
regexp {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> pin_lines
foreach pin_name [split [string trim $pin_lines] "\n"] {
  set pin_name [string trim $pin_name]
  # An unread input port of the top drives a net with no load too.
  set driver [get_pins -quiet $pin_name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $pin_name]
    set net [get_nets -quiet $pin_name]
  }
  if {$driver ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
    incr loadless
  } else {
    lappend missing $pin_name
  }
}
if {[llength $missing] || $partial} {
  fail "[llength $missing] drivers without parasitics ([lrange $missing 0 4]), $partial partly annotated"
}

# Constraints
set ::clock_tree_built 1
set ::LONGLIFE_ROLE $corner
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
set setup_text [captured {check_setup -verbose}]
if {[regexp -nocase {unclocked|loop|no clock} $setup_text]} {
  fail "the constraints leave the design incomplete: [lindex [split $setup_text "\n"] 0]"
}

set report_dir $build_dir/reports
file mkdir $report_dir
set inputs_summary "[join $netlists {, }], [expr {1 + [llength $partition_instances]}] parasitics files ($loadless loadless drivers unannotated), $sdc_file"
