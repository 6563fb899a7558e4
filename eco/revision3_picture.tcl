# Picture of the revision 3 change: the used spares, the revision bit's tie
# cells and the rerouted nets, over the area that they span

source $::env(FLOW_DIR)/settings.tcl
source $flow_dir/common/design.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [kit_view lef $master]
}
read_lef $partition_dir/$partition_master.lef
read_def $build_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {path column} {
  set names {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend names [lindex [split $line "\t"] $column]
    }
  }
  close $handle
  return $names
}

# Used spares in the first highlight group, revision bit 0's ties in the
# second, changed nets in the third
set spares [read_names $build_dir/reports/eco_spares_used.rpt 0]
set nets [read_names $build_dir/reports/eco_nets.rpt 0]
if {![llength $spares] || ![llength $nets]} {
  error "revision3_picture: no used spares or changed nets listed"
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "revision3_picture: no instance $name"
  }
  select -type Inst -name $name -highlight 0
}
foreach name {u_high u_low} {
  select -type Inst -name "u_control_registers.u_revision.g_bit\\\[0\\\].$name" -highlight 1
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "revision3_picture: no net $name"
  }
  select -type Net -name [string map {\[ \\\[ \] \\\]} $name] -highlight 2
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}

# Extent of the changed nets' cells, with a margin
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {$value / double($dbu)}}]
save_image -area $area -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Ground false} -display_option [list "Instances/Physical/Fill cell" false] $::env(IMAGE)
puts "revision3_picture: [llength $spares] spares and [llength $nets] nets highlighted over [join $area { }] um"
exit
