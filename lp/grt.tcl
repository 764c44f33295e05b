# ==============================================================================
# grt.tcl: global route of 2.0, with a full reroute after repair
# ==============================================================================

source flow/common.tcl

# The port budgets count from the built tree
set ::clock_tree_built 1
load_stage 7_balance.odb

set block  [ord::get_db_block]
set report $flow_dir/reports/7_grt.rpt
set start  [clock seconds]

# Clock gates, the bus keeper and the platform's barred flop stay out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ==============================================================================
# SRAM pin diodes
# ==============================================================================

# The SRAM LEFs carry no antenna values, so check_antennas cannot see a long
# wire into an SRAM input or out of an SRAM output, while the kit's deck can.
# Each SRAM input and each gate that an SRAM drives gets an sg13g2_antennanp
# beside it. Clock pins are left out, since their leaf nets are short and the
# tree is balanced.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master [format "sram_diode_%d" $diodes]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          lassign [$load getAvgXY] found x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "SRAM pin diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose

# ==============================================================================
# Global route
# ==============================================================================

# Metal2 and Metal3 keep most of their tracks for the detailed router, which
# slows down on a crowded Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_report_file $flow_dir/reports/7_grt_congestion.rpt -allow_congestion -verbose

# ==============================================================================
# Repair with global route parasitics
# ==============================================================================

set_propagated_clock [all_clocks]

proc timing_rows {} {
  set rows {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend rows [format "%-8s %10.3f %12.3f %10.3f %12.3f" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  return $rows
}

estimate_parasitics -global_routing
set before_repair [timing_rows]
set repair_start  [clock seconds]

# Extraction of run 5 found nets up to 480 fF and slews up to 4.4 ns that
# global-route parasitics had shown within the limits, so slew and
# capacitance are repaired with margins.
global_route -start_incremental
repair_design -slew_margin 50 -cap_margin 30
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing

# Buffering at this stage strung dozens of rebuffer cells along one side
# path, so only sizing, swapping and cloning are left to repair.
repair_timing -setup -skip_buffering -repair_tns 100

# A margin of 0.05 ns left 11 hold misses of up to 0.030 ns at the SRAM
# inputs after extraction.
repair_timing -hold -hold_margin 0.1

# On 2.0 the incremental route that closed these repairs returned capacities
# wrapped below zero (an overflow of 65,530 on Metal2) and no routes, so the
# design is routed again from the start.
detailed_placement
tee -variable route_log {global_route -allow_congestion -verbose \
  -congestion_report_file $flow_dir/reports/7_grt_congestion.rpt}
set repair_seconds [expr {[clock seconds] - $repair_start}]

# ==============================================================================
# Antennas
# ==============================================================================

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
tee -variable antenna_log {check_antennas -report_file $flow_dir/reports/7_grt_antennas.log}

check_macros
check_supplies
check_constraints $report

# ==============================================================================
# Congestion and timing
# ==============================================================================

# The last congestion table of the router
set first [string last "Final congestion report" $route_log]
set table [lrange [split [string range $route_log $first end] "\n"] 0 13]
set overflow -1
set rpt [open $report w]
puts $rpt "== Global route\n"
foreach line $table {
  if {[regexp {^(Layer|Total|-|Metal|TopMetal)} $line]} {
    puts $rpt $line
  }
  regexp {^Total\s.*/\s*([0-9]+)\s*$} $line -> overflow
}
puts $rpt ""
puts $rpt [format "%-28s %8d" "SRAM pin diodes" $diodes]
regexp {Found ([0-9]+) net violations} $antenna_log -> antenna_nets
puts $rpt [format "%-28s %8s" "antenna nets after repair" [expr {[info exists antenna_nets] ? $antenna_nets : "?"}]]

estimate_parasitics -global_routing
puts $rpt "\n== Timing, propagated clocks, global route parasitics\n"
puts $rpt [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $rpt "before repair"
puts $rpt [join $before_repair "\n"]
puts $rpt "after repair"
puts $rpt [join [timing_rows] "\n"]
puts $rpt ""
puts $rpt [format "%-28s %12d s" "repair run time" $repair_seconds]
puts $rpt [format "%-28s %12d s" "stage run time" [expr {[clock seconds] - $start}]]
close $rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3 >> $report

# ==============================================================================
# Picture and database
# ==============================================================================

write_stage 7_grt
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $flow_dir/reports/7_grt.png
puts [exec cat $report]

if {$overflow != 0} {
  fail "global route left an overflow of $overflow"
}
