# Top scan chains
# Chains 0 to 7 each run through one partition chain (chain c through chain
# c % 2 of partition c / 2) and then through a share of the top's
# sample-domain registers. Chains 8 and 9 hold the fabric-domain registers.

set block [ord::get_db_block]
set flops [scan_flops]
set sample [flops_of_clock $flops clk_sample]
set fabric [flops_of_clock $flops clk_fabric]
if {[llength $sample] + [llength $fabric] != [llength $flops]} {
  error "scan: [expr {[llength $flops] - [llength $sample] - [llength $fabric]}] registers on neither clock"
}

# Sample-domain path
# One path runs south through the east column, west along the south strip
# and north up the west column. It is cut into eight shares, the northern
# ones for the northern partitions' chains.
set partitions [instances_of $partition_master]
set dbu [dbu_per_micron]
set partition_x0 [expr {[tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]] / $dbu}]
set partition_x1 [expr {[tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]] / $dbu}]
set east {}
set west {}
set strip {}
foreach flop $sample {
  set x [lindex [inst_center $flop] 0]
  if {$x > $partition_x1} {
    lappend east $flop
  } elseif {$x < $partition_x0} {
    lappend west $flop
  } else {
    lappend strip $flop
  }
}
set path [concat [serpentine_bands $east $scan_column_width 0] \
  [serpentine $strip $scan_column_width 1] [serpentine_bands $west $scan_column_width 1]]
set shares [cut_segments [pair_synchronizers $path] 8]

# Partition chains
# The RTL holds a lockup latch before every partition chain
# (g_scan[c].u_entry_latch), which goes beside its partition pin. The
# partition ends the chain on its own lockup latch, so the share of the top's
# flops is stitched from the partition's scan output to scan_out[c].
set report [open $build_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
  place_at_partition [rtl_lockup_latch "g_scan\\\[$chain\\\].u_entry_latch.u_cell"] Q
  set group [lindex $partitions [expr {$chain / 2}]]
  set partition_out [partition_pin_net $group "scan_out\[[expr {$chain % 2}]\]"]

  set share [lindex $shares [expr {7 - $chain}]]
  set last [chain_flops $partition_out $share]
  drive_scan_out "scan_out\[$chain\]" $last
  report_chain $report $chain $share
}

# Fabric chains, split at the median x of the fabric registers
set halves [with_first_stages [split_by [without_first_stages $fabric] 0] [first_stages $fabric]]
foreach chain {8 9} {
  set order [pair_synchronizers [serpentine [lindex $halves [expr {$chain - 8}]] $scan_column_width]]
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last [chain_flops $scan_in $order]
  drive_scan_out "scan_out\[$chain\]" $last
  report_chain $report $chain $order
}
close $report

build_buffer_tree scan_en $scan_tree_buffer $scan_tree_fanout
