# Revision 2 on the release top's routed database

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/sram_clock.tcl
source $flow_dir/common/scan_check.tcl
source $flow_dir/common/incremental.tcl
source [file join [file dirname [info script]] cone_edits.tcl]

set start_dir $::env(ECO_START_DIR)
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $start_dir/final.odb
read_constraints {slow fast}
read_rc_rules
read_extracted $start_dir/final.spef
report_stage eco_start
set start_figures [layout_figures]

set rule_file [open [file join [file dirname $::env(SDC_FILE)] clock_trunk_ndr.tcl]]
regexp -line {^set clock_trunk_layers (\S+)} [read $rule_file] -> clock_trunk_layers
close $rule_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_layers
foreach layer [array names layer_adjustment] {
  set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# Nets of the release with under 0.15 ns of setup or recovery slack, or a
# slew over 75% of the 0.6 ns limit, keep their wires.
set tight_nets [keep_tight_nets 0.15 0.75]
puts "eco: [llength $tight_nets] nets of the release with little slack or a slew near the limit kept in place"
# Beside the nets with under 0.05 ns, and the clocks of their registers, the
# nets that run within 0.7 um for 2 um or more on the same layer keep their
# wires too, so that their coupling stays as the release had it.
set tightest [tightest_nets 0.05]
set neighbour_nets [keep_neighbours_of_tight_nets $tightest 0.7 2.0]
puts "eco: [llength $neighbour_nets] nets beside the tightest paths kept in place"

# Patch
source $::env(ECO_PATCH)
set snapshot [layout_snapshot]
set start_terminals [net_terminals]
set start_wires [wire_fingerprints]
global_route -start_incremental
lassign [apply_patch $patch_cells $patch_nets $patch_pins $patch_moves] new_cells lost_loads
set removed [sweep_dead_logic $lost_loads]
foreach name $patch_removed_registers {
  set inst [patch_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
      error "eco: register $name is gone from the RTL but still drives [[$iterm getNet] getName]"
    }
  }
  lappend removed $name
  release_for_patch [list $inst]
  odb::dbInst_destroy $inst
}

# Placement
# The new cells go into free sites beside the cells that they connect to.
# Every start cell is locked while they are legalized, so none moves.
set eco_scope u_control_registers
set fill_reaches {12 30 60 120}
seed_places $new_cells $eco_scope
lassign [place_new_cells $snapshot $fill_reaches $build_dir/reports/eco_placement.rpt] cleared_fill longest
puts [format "eco: new cells legalized, longest move %.1f um" $longest]

# Clearance from the routed wires
# A new cell with wires of other nets over it or within a micron of it, on
# Metal1 or Metal2 where its pins and their first vias are, moves to free
# sites nearby that are clear of them, ahead of the repairs, so that they
# time it where it stays.
set eco_wire_margin 1.0
set eco_pin_level 2
set moved_fill_removed {}
clear_new_cells_of_wires [cells_since $snapshot] $eco_wire_margin $eco_pin_level 40 80

# Repair of the patch
# The repairs run on the new cells and on the nets that the patch touched,
# with every other cell and net held and every start cell locked. Repair
# buffers are legalized like the new cells, and the fill that the new
# cells leave free comes back under its own name.
proc repair_patch {snapshot place_snapshot lost_loads setup_margin report} {
  global eco_slew_margin eco_hold_margin fill_reaches cleared_fill slew_margin
  set cells [cells_since $snapshot]
  set nets [nets_of $cells]
  foreach name $lost_loads {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set held [hold_all_but $cells $nets]
  set slew_margin $eco_slew_margin
  with_start_cells_locked $snapshot {
    repair_all_nets {slow fast}
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  release_held $held
  lassign [place_new_cells $place_snapshot $fill_reaches $report] fill longest
  lappend cleared_fill {*}$fill
  puts [format "eco: repair cells legalized, longest move %.1f um" $longest]
  restore_fill $cleared_fill $snapshot
  global_connect
}

# Routing of the touched nets
# The nets whose pins changed or moved lose their wires. Repair cells may
# move a few sites clear of the routed wires, and nets still within the
# margin of a new cell lose their wires too. Every other net is held with
# the trunks through the detailed route, so that the router cannot move an
# untouched neighbour to reach a new pin.
set eco_clear_reach 10
set unwired_touched {}
set unwired_near {}

proc route_patch {round_snapshot round_terminals round_wires start_snapshot round} {
  global antenna_cell antenna_margin build_dir route_time_limit fill_cells eco_wire_margin eco_pin_level eco_clear_reach
  global unwired_touched unwired_near
  set touched [unwire_touched $round_snapshot $round_terminals]
  set start_names [lindex $start_snapshot 0]
  set new_cells {}
  foreach inst [cells_changed_since $round_snapshot] {
    if {![dict exists $start_names [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  clear_new_cells_of_wires $new_cells $eco_wire_margin $eco_pin_level $eco_clear_reach 40
  set near [unwire_nets_near [cells_changed_since $round_snapshot] $eco_wire_margin $eco_pin_level]
  # The tracks beside the tightest nets stay free for this route.
  set obstructions [block_tracks_beside $::tightest 1.0]
  puts "eco: round $round, [llength $obstructions] stretches of track beside the tightest nets blocked"
  global_route -end_incremental

  # Antenna diodes join the touched nets like the patch's own cells.
  set antenna_snapshot [layout_snapshot]
  set antenna_terminals [net_terminals]
  with_start_cells_locked $start_snapshot {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
  }
  set diodes [cells_since $antenna_snapshot]
  lappend touched {*}[unwire_touched $antenna_snapshot $antenna_terminals]
  lappend near {*}[unwire_nets_near $diodes $eco_wire_margin $eco_pin_level]

  set held [hold_routed_nets $round_wires]
  puts "eco: round $round, [llength [lsort -unique $touched]] touched nets and [llength [lsort -unique $near]] nets near new cells unwired, [llength $held] nets held"
  set status [catch {
    detailed_route_around_trunks -output_drc $build_dir/reports/eco_drc_$round.rpt \
      -droute_time_limit $route_time_limit -verbose 1
  } message]
  release_special $held
  remove_obstructions $obstructions
  if {$status} {
    write_db $build_dir/eco_route_failed.odb
    error $message
  }
  filler_placement -prefix REVISION2_FILL_${round}_ $fill_cells
  global_connect
  lappend unwired_touched {*}$touched
  lappend unwired_near {*}$near
  return [concat $touched $near]
}

# The placement estimates of the new nets came out up to 0.25 ns short of
# their routed and extracted read paths, so the first repair keeps a wider
# setup margin than the release ECO, and a later round repairs on the
# extracted wires whatever the patch still misses there.
repair_patch $snapshot $snapshot $lost_loads 0.1 $build_dir/reports/eco_repair_placement.rpt
set resized_cells {}
# Setup and recovery ends of the release that the patch's neighbours bring
# under this margin at the router's timer have their cells sized up in
# place; sign-off's extraction read such paths up to 0.015 ns slower.
set eco_end_margin 0.025
set rerouted [route_patch $snapshot $start_terminals $start_wires $snapshot 1]
set rounds 1
for {set round 2} {$round <= 3} {incr round} {
  write_def $build_dir/eco_round[expr {$round - 1}].def
  extract_wires $build_dir/eco_round[expr {$round - 1}].def $build_dir/eco_round[expr {$round - 1}].spef
  report_stage eco_round[expr {$round - 1}]
  set misses [patch_misses $start_figures]
  set short [llength [margin_ends 50 $eco_end_margin]]
  if {$short} {
    lappend misses "$short ends under [format %.3f $eco_end_margin] ns"
  }
  if {![llength $misses]} {
    break
  }
  puts "eco: after round [expr {$round - 1}], [join $misses {, }]"
  set round_snapshot [layout_snapshot]
  set round_terminals [net_terminals]
  set round_wires [wire_fingerprints]
  global_route -start_incremental
  if {[string match "*setup*" $misses] || [string match "*ends under*" $misses]} {
    set sized [size_cells_on_misses $snapshot 20 $eco_end_margin]
    lappend resized_cells {*}$sized
    puts "eco: [llength $sized] cells of the release on missed paths sized up in place: [join [lmap item $sized {join $item { }}] {, }]"
  }
  repair_patch $snapshot $round_snapshot $lost_loads $eco_setup_margin $build_dir/reports/eco_repair_placement_$round.rpt
  lappend rerouted {*}[route_patch $round_snapshot $round_terminals $round_wires $snapshot $round]
  set rounds $round
}
foreach item $resized_cells {
  [[ord::get_db_block] findInst [lindex $item 0]] setPlacementStatus PLACED
}
check_placement -verbose

# No start cell may have moved.
set moved [moved_start_cells $snapshot [concat $removed [lmap item $cleared_fill {lindex $item 0}] $moved_fill_removed]]
if {[llength $moved]} {
  error "eco: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# Figures of the change
# Fill is counted apart from the cells of the patch and its repairs. The
# nets rerouted are all whose wires changed. They are split into the nets
# that the patch touched, those unwired beside a new cell, and any other,
# which should be none while the untouched nets are held.
set added 0
set added_fill 0
foreach inst [cells_since $snapshot] {
  incr added
}
set start_names [lindex $snapshot 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && ![dict exists $start_names [$inst getName]]} {
    incr added_fill
  }
}
set gone_fill 0
foreach item $cleared_fill {
  if {[[ord::get_db_block] findInst [lindex $item 0]] eq "NULL"} {
    incr gone_fill
  }
}
set rewired [rewired_nets $start_wires]
set touched_names [dict create]
foreach name $unwired_touched {
  dict set touched_names $name 1
}
set near_names [dict create]
foreach name $unwired_near {
  if {![dict exists $touched_names $name]} {
    dict set near_names $name 1
  }
}
set other_names {}
foreach name $rewired {
  if {![dict exists $touched_names $name] && ![dict exists $near_names $name]} {
    lappend other_names $name
  }
}
set figures [list \
  cells_added $added \
  cells_removed [llength $removed] \
  cells_resized [llength $resized_cells] \
  nets_rerouted [llength $rewired] \
  nets_unwired [llength [lsort -unique $rerouted]] \
  nets_unwired_touched [dict size $touched_names] \
  nets_unwired_near_new_cells [dict size $near_names] \
  nets_rerouted_other [llength $other_names] \
  routing_rounds $rounds \
  fill_removed [expr {$gone_fill + [llength $moved_fill_removed]}] \
  fill_added $added_fill]
set channel [open $build_dir/reports/eco_figures.rpt w]
foreach {name value} $figures {
  puts "eco: $name $value"
  puts $channel "$name $value"
}
close $channel
set channel [open $build_dir/reports/eco_rerouted_nets.rpt w]
foreach name [lsort $rewired] {
  puts $channel "$name [expr {[dict exists $touched_names $name] ? "touched" : [dict exists $near_names $name] ? "near_new_cell" : "other"}]"
}
close $channel
set channel [open $build_dir/reports/eco_removed_cells.rpt w]
puts $channel [join [lsort $removed] \n]
close $channel
set channel [open $build_dir/reports/eco_resized_cells.rpt w]
foreach item $resized_cells {
  puts $channel [join $item " "]
}
close $channel
set channel [open $build_dir/reports/eco_added_cells.rpt w]
foreach inst [cells_since $snapshot] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel

source $flow_dir/common/finish.tcl
