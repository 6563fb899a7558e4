# Partition scan chains
# Chain 0 takes the south half of the band and chain 1 the north half. Each
# leaves the east edge, runs west along one half of its share and comes back
# along the other, so both ends lie near the scan pins. Each ends on the
# lockup latch that the RTL puts before its scan output.

set block [ord::get_db_block]
set flops [scan_flops]
set halves [with_first_stages [split_by [without_first_stages $flops] 1] [first_stages $flops]]

set report [open $build_dir/reports/scan_chains.rpt w]
foreach chain {0 1} {
  set order [pair_synchronizers [east_loop [lindex $halves $chain] $scan_column_width]]
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  chain_flops $scan_in $order
  end_on_lockup_latch [rtl_lockup_latch "g_chain_end\\\[$chain\\\].u_lockup.u_cell"] [lindex $order end]
  report_chain $report $chain $order
}
close $report

build_buffer_tree scan_en $scan_tree_buffer $scan_tree_fanout
