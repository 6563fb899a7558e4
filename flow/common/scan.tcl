# Scan flop swap
# scan_replace crashes on this kit once the grid exists, so the swap is done
# here on the database before the grid is built. Until the chains are
# stitched, each scan data pin reads its own flop's output, which keeps the
# function in capture and leaves the stitching free to cut any loop.

proc swap_scan_flops {scan_enable_port} {
  global scan_twin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists scan_twin($plain)]} {
      continue
    }
    set twin [$db findMaster $scan_twin($plain)]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    set q_net [[$scan_inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block "${name}_scan_q"]
      [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net
    [$scan_inst findITerm SCE] connect $enable
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}
