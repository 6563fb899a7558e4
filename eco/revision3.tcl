# Revision 3 on release 1.4's routed top, in metal alone
#
# CANCEL_SEEN takes a spare scan flop and spare gates of the register
# block's spare groups, and bit 0 of the revision moves to its tie-high
# twin. No cell is added, removed, moved or resized. Only the nets whose
# pins change lose their wires, and they are routed again on Metal1 to
# Metal3 while every other net keeps its wires.

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/scan_check.tcl
source $flow_dir/common/sram_clock.tcl

set start_dir $::env(ECO_START_DIR)
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $start_dir/final.odb
read_constraints {slow fast}
read_rc_rules
read_extracted $start_dir/final.spef
report_stage eco_start

# Nets that carry the change's signals and the pins where the read field
# can join, found by function in the routed netlist
source $::env(ECO_NETS)

set block [ord::get_db_block]
set dbu [dbu_per_micron]
set top_eco_level [[[ord::get_db_tech] findLayer Metal3] getRoutingLevel]
set log [open $build_dir/reports/eco_changes.rpt w]

proc log {text} {
  global log
  puts "eco: $text"
  puts $log $text
}

# Queries

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# The database escapes the brackets of bus names.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc pin_place {iterm} {
  return [iterm_center $iterm]
}

proc inst_place {inst} {
  return [inst_center $inst]
}

proc distance {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Distance from a point to the nearest pin of a net
proc net_distance {net place} {
  set best 1e9
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [pin_place $iterm] $place])}]
  }
  return $best
}

# Highest routing level that a net's wire reaches, vias counted at their
# upper layer
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_TECH_VIA} {
      set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      set top [expr {max($top, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
    } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
  return $top
}

# Setup slack at a pin, at the slow corner
proc pin_slack {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: the timer has no pin $name"
  }
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} {
    return 1e9
  }
  return [expr {[$path slack] * 1e9}]
}

proc driver_pin_name {net} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    error "eco: net [$net getName] has no driver"
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc driver_slack {net} {
  return [pin_slack [driver_pin_name $net]]
}

# Hold slack at a pin, over the loaded corners
proc pin_hold_slack {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: the timer has no pin $name"
  }
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
  if {$path eq "NULL" || $path eq ""} {
    return 1e9
  }
  return [expr {[$path slack] * 1e9}]
}

# A spare cell is free while none of its outputs drives a net.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc spare_cells {group kind} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${group}_${kind}_* [$inst getName]] && [spare_free $inst]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_by_name $found]
}

proc compare_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Load budget
# Sign-off holds every net to a fanout of 8. A net gives a load only with a
# slot free and with all its wires on Metal3 or below, since its wires are
# routed again and nothing from Via3 up may change.
set max_fanout 8
set min_read_slack 0.3
set slack_per_um 0.001

proc eligible {net place} {
  global max_fanout top_eco_level min_read_slack slack_per_um
  if {[loads_of $net] >= $max_fanout || [wire_top_level $net] > $top_eco_level} {
    return 0
  }
  return [expr {[driver_slack $net] >= $min_read_slack + $slack_per_um * [net_distance $net $place]}]
}

# The nearest eligible net of a signal in the given polarity
proc signal_net {signal polarity place} {
  global signal_nets
  set best ""
  set best_distance 1e9
  foreach item $signal_nets($signal) {
    lassign $item name found
    if {$found ne $polarity} {
      continue
    }
    set net [find_net $name]
    set reach [net_distance $net $place]
    log [format "candidate %s: %s, %.1f um away" $signal [describe_net $net] $reach]
    if {[eligible $net $place] && $reach < $best_distance} {
      set best $net
      set best_distance $reach
    }
  }
  return $best
}

proc describe_net {net} {
  return [format "%s (%d loads, wires up to level %d, driver slack %.3f ns)" [$net getName] [loads_of $net] \
    [wire_top_level $net] [driver_slack $net]]
}

# Snapshot of the start
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_terminals {} {
  set terminals [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set terminals [$net getName] [lsort $names]
  }
  return $terminals
}

# Every wire item of a net from the given level up, as text, so that a
# change of any shape there shows
proc high_items {net level} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_TECH_VIA || $code == $odb::dbWireDecoder_VIA} {
      set via [expr {$code == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[[$via getTopLayer] getRoutingLevel] >= $level} {
        lappend items [list [$via getName] $last]
      }
      set layer [$decoder getLayer]
    } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set last [$decoder getPoint]
      if {[$layer getRoutingLevel] >= $level} {
        lappend items [list [$layer getName] $last]
      }
    }
  }
  return $items
}

proc high_wiring {level} {
  set wiring [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set items [high_items $net $level]
    if {[llength $items]} {
      dict set wiring [$net getName] $items
    }
  }
  return $wiring
}

proc wire_prints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$wire getBBox]
    dict set prints [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$wire getLength] [$wire count]]
  }
  return $prints
}

set start_places [cell_places]
set start_terminals [net_terminals]
set start_prints [wire_prints]
set start_high [high_wiring [expr {$top_eco_level + 1}]]
set start_special {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    lappend start_special [$net getName]
  }
}

# Where the read field joins
# Of the pins that take it, the one with the most setup slack at the slow
# corner, so that two gates and their wires fit in front of it
set read_point ""
set read_slack -1e9
foreach item $read_insertions {
  lassign $item inst_name pin_name form
  set slack [pin_slack $inst_name/$pin_name]
  log [format "read field: %s/%s (%s) setup slack %.3f ns" $inst_name $pin_name $form $slack]
  if {$slack > $read_slack} {
    set read_point $item
    set read_slack $slack
  }
}
lassign $read_point read_inst_name read_pin_name read_form
set read_inst [find_instance $read_inst_name]
set read_iterm [$read_inst findITerm $read_pin_name]
set read_place [pin_place $read_iterm]
log [format "read field: joins at %s/%s (%s), slack %.3f ns" $read_inst_name $read_pin_name $read_form $read_slack]

# Spare groups
# The state logic goes to the register block's group nearest
# CANCELLED_COUNT's bit 0, which it follows and whose clear and event it
# reads, and the read field's gates to the group nearest the joining pin.
# Only the state bit's own wire then runs between them.
proc nearest_group {place needs} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_control_\d+)_tie_0$} [$inst getName] -> group]} {
      lappend groups [list $group [distance [inst_place $inst] $place]]
    }
  }
  foreach item [lsort -real -index 1 $groups] {
    set complete 1
    foreach {kind count} $needs {
      if {[llength [spare_cells [lindex $item 0] $kind]] < $count} {
        set complete 0
      }
    }
    if {$complete} {
      return [lindex $item 0]
    }
  }
  error "eco: no spare group of the register block has [join $needs { }] free"
}

set counter ""
foreach inst [$block getInsts] {
  if {[string match {u_control_registers.cancelled_count\[0\]$*} [plain_name $inst]]} {
    set counter $inst
  }
}
if {$counter eq ""} {
  error "eco: no register of CANCELLED_COUNT's bit 0"
}
set state_group [nearest_group [inst_place $counter] {sdfrbpq_1 1 o21ai_1 1 inv_2 1 xor2_1 1}]
set read_group [nearest_group $read_place {inv_2 1 a21oi_1 1}]
if {$read_group eq $state_group} {
  set read_group [nearest_group $read_place {sdfrbpq_1 1 o21ai_1 1 inv_2 2 xor2_1 1 a21oi_1 1}]
  set state_group $read_group
}
set flop [lindex [spare_cells $state_group sdfrbpq_1] 0]
set flop_place [inst_place $flop]
log "spare groups: state in $state_group, flop [$flop getName] at [format {%.2f %.2f} {*}$flop_place]; read field in $read_group"

# Signals
# The clear goes in low (CANCELLED_COUNT's own enable) where a low copy
# with a free slot is near, otherwise in high through a NOR pair.
set pulse_net [signal_net cancelled_pulse true $flop_place]
set clear_low [signal_net cancelled_clear inverted $flop_place]
set clear_high [signal_net cancelled_clear true $flop_place]
set status_net [signal_net status_word true $read_place]
# The event's own nets may run on Metal4 or Metal5. CANCELLED_COUNT's bit 0
# then gives it: outside a clear, the bit and its next value differ exactly
# in a cycle with an event.
set event_pair {}
if {$pulse_net eq ""} {
  set event_pair [list [[$counter findITerm Q] getNet] [[$counter findITerm D] getNet]]
  foreach net $event_pair {
    log [format "candidate counted event: %s, %.1f um away" [describe_net $net] [net_distance $net $flop_place]]
    if {![eligible $net $flop_place]} {
      error "eco: neither the event's nets nor CANCELLED_COUNT's bit 0 can take a load"
    }
  }
  set pulse_net [lindex $event_pair 0]
}
foreach {signal net} [list cancelled_pulse $pulse_net status_word $status_net] {
  if {$net eq ""} {
    error "eco: no net of $signal has a free slot, low wires and the slack for a new load"
  }
}
if {$clear_low eq "" && $clear_high eq ""} {
  error "eco: no net of cancelled_clear has a free slot, low wires and the slack for a new load"
}
set clear_net_low_or_high [expr {$clear_low ne "" ? $clear_low : $clear_high}]

# Reset
# A leaf of the tree that resets CANCELLED_COUNT, so that each reset does
# to the new bit what it does to the counter, and shift never clears it
set reset_roots {}
foreach inst [$block getInsts] {
  if {[string match {u_control_registers.cancelled_count\[*\]$*} [plain_name $inst]]} {
    lappend reset_roots [[tree_root [$inst findITerm RESET_B]] getName]
  }
}
set reset_roots [lsort -unique $reset_roots]
if {[llength $reset_roots] != 1} {
  error "eco: CANCELLED_COUNT's registers hang on [llength $reset_roots] reset trees"
}
set reset_net ""
set reset_distance 1e9
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[[tree_root $iterm] getName] ne [lindex $reset_roots 0]} {
    continue
  }
  set reach [net_distance $net $flop_place]
  if {$reach < $reset_distance && [loads_of $net] < $max_fanout && [wire_top_level $net] <= $top_eco_level} {
    set reset_net $net
    set reset_distance $reach
  }
}
if {$reset_net eq ""} {
  error "eco: no leaf of the reset tree [lindex $reset_roots 0] has a free slot and low wires"
}
set reset_driver [driver_iterm [find_net [lindex $reset_roots 0]]]
log "reset: root [lindex $reset_roots 0] from [[$reset_driver getInst] getName] ([[[$reset_driver getInst] getMaster] getName]), leaf [describe_net $reset_net]"

# Scan link
# The nearest link between two flops of the sample clock's chains whose
# net has low wires: the new flop goes between them.
set flop_clock [[$flop findITerm CLK] getNet]
set link ""
set link_distance 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdfrbpq* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set scan_iterm [$inst findITerm SCD]
  set net [$scan_iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "" || ![string match sg13g2_sdfrbpq* [[[$driver getInst] getMaster] getName]]
      || [[$driver getMTerm] getName] ne "Q"} {
    continue
  }
  set source [$driver getInst]
  if {[clock_root [$inst findITerm CLK]] ne "clk_sample" || [clock_root [$source findITerm CLK]] ne "clk_sample"} {
    continue
  }
  if {[loads_of $net] > $max_fanout || [wire_top_level $net] > $top_eco_level} {
    continue
  }
  set reach [expr {[distance [pin_place $driver] $flop_place] + [distance [pin_place $scan_iterm] $flop_place]}]
  if {$reach < $link_distance} {
    set link [list $source $inst $net]
    set link_distance $reach
  }
}
if {$link eq ""} {
  error "eco: no scan link of the sample clock near $state_group"
}
lassign $link link_from link_to link_net
log [format "scan: [$flop getName] goes between [$link_from getName] and [$link_to getName] (%.1f um of detour)" \
  $link_distance]

# Slack of the nets that the change loads, before it
set start_slack [dict create]
foreach net [concat [list $clear_net_low_or_high $status_net $reset_net $link_net [$read_iterm getNet]] $event_pair \
               [expr {[llength $event_pair] ? {} : [list $pulse_net]}]] {
  dict set start_slack [$net getName] [list [driver_slack $net] [pin_hold_slack [driver_pin_name $net]]]
}

# Edits
set_routing_layers -signal Metal2-Metal3
global_route -start_incremental

# The flow keeps spare gates, tie nets and nets near critical paths from
# the repairs by dont_touch, which also refuses an edit. Each edit lifts it
# on its cell and nets for the moment, except on a used spare, which is
# logic now.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set objects [concat [list $inst] [expr {$old ne "NULL" ? [list $old] : {}}] [expr {$net ne "" ? [list $net] : {}}]]
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  rewire $iterm $net
}

set used {}
proc take {group kind function} {
  global used
  set inst [lindex [spare_cells $group $kind] 0]
  if {$inst eq ""} {
    error "eco: $group has no free $kind left"
  }
  lappend used [list [$inst getName] $kind $function]
  $inst setDoNotTouch 0
  return $inst
}

# State flop and its next state: set by the event, cleared by the clear,
# which wins
set seen_net [new_net u_control_registers.cancel_seen]
if {[llength $event_pair]} {
  set pulse_net [new_net revision3_counted_event]
  set gate [take $state_group xor2_1 "event from CANCELLED_COUNT bit 0 and its next value"]
  connect $gate A [lindex $event_pair 0]
  connect $gate B [lindex $event_pair 1]
  connect $gate X $pulse_net
}
lappend used [list [$flop getName] sdfrbpq_1 "CANCEL_SEEN state"]
connect $flop Q $seen_net
connect $flop RESET_B $reset_net
set next_net [new_net revision3_cancel_seen_next]
set hold_net [new_net revision3_cancel_seen_hold]
if {$clear_low ne ""} {
  set gate [take $state_group o21ai_1 "next state, low"]
  connect $gate A1 $seen_net
  connect $gate A2 $pulse_net
  connect $gate B1 $clear_low
  connect $gate Y $hold_net
  set inverter [take $state_group inv_2 "next state"]
  connect $inverter A $hold_net
  connect $inverter Y $next_net
  set clear_net $clear_low
} else {
  set gate [take $state_group nor2_1 "event or state, low"]
  connect $gate A $seen_net
  connect $gate B $pulse_net
  connect $gate Y $hold_net
  set second [take $state_group nor2_1 "next state"]
  connect $second A $hold_net
  connect $second B $clear_high
  connect $second Y $next_net
  set clear_net $clear_high
}
connect $flop D $next_net

# Read field: the pin's net ANDed with the field's complement, or ORed with
# the field
set old_net [$read_iterm getNet]
set field_net [new_net revision3_status_field]
set inverted_net [new_net revision3_status_input]
set inverter [take $read_group inv_2 "read field"]
set gate [take $read_group a21oi_1 "read field"]
connect $gate A1 $status_net
connect $gate A2 $seen_net
if {$read_form eq "and_not"} {
  connect $inverter A $old_net
  connect $inverter Y $inverted_net
  connect $gate B1 $inverted_net
  connect $gate Y $field_net
} else {
  connect $gate B1 $old_net
  connect $gate Y $inverted_net
  connect $inverter A $inverted_net
  connect $inverter Y $field_net
}
rewire $read_iterm $field_net

# Scan: the flop joins the chain between the two flops
connect $flop SCD $link_net
connect $link_to SCD $seen_net

# Revision: each bit that differs moves to its other tie cell
set revision [expr {$::env(REVISION)}]
for {set bit 0} {$bit < 8} {incr bit} {
  set high [find_instance "u_control_registers.u_revision.g_bit\[$bit\].u_high"]
  set low [find_instance "u_control_registers.u_revision.g_bit\[$bit\].u_low"]
  set high_net [[$high findITerm L_HI] getNet]
  set low_net [[$low findITerm L_LO] getNet]
  set from [expr {($revision >> $bit) & 1 ? $low_net : $high_net}]
  set to [expr {($revision >> $bit) & 1 ? $high_net : $low_net}]
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      rewire $iterm $to
      incr moved
    }
  }
  if {$moved} {
    log "revision: bit $bit moves to [expr {($revision >> $bit) & 1}] ($moved loads from [$from getName] to [$to getName])"
  }
}
log [format "revision: 0x%02X" $revision]

# Change record
set channel [open $build_dir/reports/eco_spares_used.rpt w]
foreach item $used {
  log "spare used: [join $item {, }]"
  puts $channel [join $item "\t"]
}
close $channel
set touched {}
dict for {name pins} [net_terminals] {
  if {![dict exists $start_terminals $name] || [dict get $start_terminals $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [find_net $name]
  set before [expr {[dict exists $start_terminals $name] ? [llength [dict get $start_terminals $name]] - 1 : 0}]
  log [format "net changed: %s, loads %d -> %d, wires up to level %d" $name $before [loads_of $net] [wire_top_level $net]]
  if {[loads_of $net] > $max_fanout} {
    error "eco: $name would drive [loads_of $net] loads"
  }
  if {[wire_top_level $net] > $top_eco_level} {
    error "eco: $name has wires above Metal3, which a route of its own would change"
  }
}

# Routing of the changed nets
# Every other routed net is held as a special net for the route, so that
# the router keeps its wires and works around them.
foreach name $touched {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set held {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net setSpecial
    lappend held $net
  }
}
log "route: [llength $touched] changed nets, [llength $held] nets held"
set status [catch {
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
    -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
} message]
foreach net $held {
  $net clearSpecial
}
if {$status} {
  write_db $build_dir/eco_route_failed.odb
  error $message
}

# The change, checked against the start
set moved_cells {}
set added_cells {}
set resized_cells {}
set now_places [cell_places]
dict for {name place} $now_places {
  if {![dict exists $start_places $name]} {
    lappend added_cells $name
  } elseif {[lindex [dict get $start_places $name] 0] ne [lindex $place 0]} {
    lappend resized_cells $name
  } elseif {[lrange [dict get $start_places $name] 1 end] ne [lrange $place 1 end]} {
    lappend moved_cells $name
  }
}
set removed_cells {}
dict for {name place} $start_places {
  if {![dict exists $now_places $name]} {
    lappend removed_cells $name
  }
}
set rerouted {}
dict for {name print} [wire_prints] {
  if {![dict exists $start_prints $name] || [dict get $start_prints $name] ne $print} {
    lappend rerouted $name
  }
}
dict for {name print} $start_prints {
  if {[[find_net $name] getWire] eq "NULL"} {
    lappend rerouted $name
  }
}
set rerouted [lsort -unique $rerouted]
set other [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]
set high_changes {}
set now_high [high_wiring [expr {$top_eco_level + 1}]]
foreach name [lsort -unique [concat [dict keys $start_high] [dict keys $now_high]]] {
  set before [expr {[dict exists $start_high $name] ? [dict get $start_high $name] : ""}]
  set after [expr {[dict exists $now_high $name] ? [dict get $now_high $name] : ""}]
  if {$before ne $after} {
    lappend high_changes $name
  }
}
set figures [list cells_added [llength $added_cells] cells_removed [llength $removed_cells] \
  cells_resized [llength $resized_cells] cells_moved [llength $moved_cells] nets_changed [llength $touched] \
  nets_rerouted [llength $rerouted] nets_rerouted_unchanged [llength $other] \
  nets_changed_from_via3_up [llength $high_changes]]
set channel [open $build_dir/reports/eco_figures.rpt w]
foreach {name value} $figures {
  log "figure: $name $value"
  puts $channel "$name $value"
}
close $channel
set channel [open $build_dir/reports/eco_nets.rpt w]
foreach name [lsort $touched] {
  puts $channel $name
}
close $channel
# Masks that the changed nets' new wires use
set masks {}
foreach name $touched {
  set wire [[find_net $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_TECH_VIA} {
      lappend masks [[[$decoder getTechVia] getBottomLayer] getName] [[[$decoder getTechVia] getTopLayer] getName]
      foreach box [[$decoder getTechVia] getBoxes] {
        lappend masks [[$box getTechLayer] getName]
      }
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      foreach box [[$decoder getVia] getBoxes] {
        lappend masks [[$box getTechLayer] getName]
      }
    } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend masks [[$decoder getLayer] getName]
    }
  }
}
set masks [lsort -unique $masks]
log "masks touched: [join $masks {, }]"
set faults [concat $added_cells $removed_cells $resized_cells $moved_cells $other $high_changes]
if {[llength $faults]} {
  error "eco: the change reaches beyond its nets and spares: [lrange $faults 0 9]"
}
close $log

source $flow_dir/common/finish.tcl

# Timing of the new paths on the extracted layout, setup at the slow corner
# and hold over both, with the start's figures of the nets that took a load
set channel [open $build_dir/reports/eco_paths.rpt w]
proc slack_text {value} {
  if {$value eq "-" || $value >= 1e8} {
    return -
  }
  return [format %.3f $value]
}
puts $channel [format "%-58s %9s %9s %9s %9s" point setup_start setup hold_start hold]
foreach name [lsort $touched] {
  set net [find_net $name]
  if {[driver_iterm $net] eq "" || [string match spare_control_*_tie_* $name]} {
    continue
  }
  set pin [driver_pin_name $net]
  lassign [expr {[dict exists $start_slack $name] ? [dict get $start_slack $name] : {- -}}] setup_before hold_before
  puts $channel [format "%-58s %9s %9s %9s %9s" "$name (driver $pin)" [slack_text $setup_before] \
    [slack_text [pin_slack $pin]] [slack_text $hold_before] [slack_text [pin_hold_slack $pin]]]
}
foreach pin [list "[$flop getName]/D" "[$flop getName]/SCD" "[$link_to getName]/SCD" \
               "[$read_inst getName]/$read_pin_name"] {
  puts $channel [format "%-58s %9s %9s %9s %9s" $pin - [slack_text [pin_slack $pin]] - [slack_text [pin_hold_slack $pin]]]
}
close $channel
puts [exec cat $build_dir/reports/eco_paths.rpt]
