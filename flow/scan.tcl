# ==============================================================================
# scan.tcl: scan flop replacement and scan enable
# ==============================================================================

source flow/common.tcl
source flow/stitch.tcl
load_stage 2_floorplan.odb

set block  [ord::get_db_block]
set report $flow_dir/reports/3_scan.rpt
set rpt    [open $report w]

# ==============================================================================
# Replacement
# ==============================================================================

# This runs before the power grid, because scan_replace crashes on IHP once
# the grid is built.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace

# Every flop must now have a scan twin
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  if {"CLK" ni $pins || "Q" ni $pins} {
    continue
  }
  if {"SCD" ni $pins || "SCE" ni $pins} {
    fail "flop [$inst getName] ([$master getName]) has no scan twin"
  }
  incr flops
}

# ==============================================================================
# Scan enable
# ==============================================================================

# The enable reaches every flop now. The chains are stitched again by
# location after global placement.
set enable_port [$block findBTerm scan_en]
if {$enable_port == "NULL"} {
  fail "the design has no scan_en port"
}
set enable_net [$enable_port getNet]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin != "NULL" && [$inst findITerm SCD] != "NULL"} {
    $pin connect $enable_net
  }
}

# ==============================================================================
# Report and database
# ==============================================================================

set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
puts $rpt "== Scan flops\n"
dict for {master count} $counts {
  if {[string match sg13g2_sdf* $master]} {
    puts $rpt [format "%-28s %8d" $master $count]
  }
}
puts $rpt [format "%-28s %8d" "total" $flops]
puts $rpt [format "%-28s %8d" "chains planned" $scan_chains]
close $rpt

# Chains in name order, until the cells are placed
stitch_scan_chains $report
check_constraints $report
write_stage 3_scan
puts [exec cat $report]
