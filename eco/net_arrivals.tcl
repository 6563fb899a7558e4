# Latest arrival and worst setup slack of every net's driver in a routed
# layout, at one corner
#
# Writes "net arrival_ns slack_ns" lines for the nets that a cell drives,
# from the layout's extracted wires, so that a patch can prefer nets that
# arrive early, and leave alone nets whose paths have little slack, where
# several carry the function it needs.

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl

set corner $::env(CORNER)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $::env(ARRIVAL_DIR)/final.odb
read_constraints [list $corner]
read_rc_rules
read_extracted $::env(ARRIVAL_DIR)/final.spef

set count 0
set unreached 0
set channel [open $::env(ARRIVALS_OUT).tmp w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "net_arrivals: the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path $vertex max]
    set worst [sta::vertex_worst_slack_path $vertex max]
    if {$path eq "NULL" || $path eq "" || $worst eq "NULL" || $worst eq ""} {
      incr unreached
      continue
    }
    puts $channel [format "%s %.4f %.4f" [$net getName] [expr {[$path arrival] * 1e9}] [expr {[$worst slack] * 1e9}]]
    incr count
  }
}
close $channel
if {$count == 0} {
  error "net_arrivals: no arrival found"
}
file rename -force $::env(ARRIVALS_OUT).tmp $::env(ARRIVALS_OUT)
puts "net_arrivals: $count nets, $unreached driver pins that no timed path reaches"
