# ==============================================================================
# place_route.tcl: clock, scan, placement and routing of the patch
# ==============================================================================

source flow/common.tcl
source flow/stitch.tcl

set ::clock_tree_built 1
load_stage e1_patch.odb

set block  [ord::get_db_block]
set report $flow_dir/reports/e2_route.rpt
set start  [clock seconds]
set rpt    [open $report w]

# Clock arrivals come from the released layout's extraction, which holds
# every clock net that the patch leaves as it is.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)_$corner.spef
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ==============================================================================
# Patch cells
# ==============================================================================

set patch_report $flow_dir/reports/e1_patch.rpt
set fh [open $patch_report]
set section ""
set added {}
set touched {}
foreach line [split [read $fh] "\n"] {
  if {[regexp {^== (.*)$} $line -> section]} {
    continue
  }
  if {$line eq ""} {
    continue
  }
  if {$section eq "Added cells"} {
    lappend added [lindex $line 0]
  } elseif {$section eq "Touched nets"} {
    lappend touched $line
  }
}
close $fh
if {![llength $added]} {
  fail "no added cells in $patch_report"
}

set new_cells {}
set new_flops {}
set is_new [dict create]
foreach name $added {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    fail "added cell $name is not in the database"
  }
  lappend new_cells $inst
  dict set is_new $inst 1
  if {[$inst findITerm SCD] != "NULL"} {
    lappend new_flops $inst
  }
}

# Centre of a cell's placed neighbours on its signal nets of at most the
# given fanout
proc centre {inst {fanout 16}} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ==============================================================================
# Placement
# ==============================================================================

# Fillers take every free site, so they go until routing is done
remove_fillers

# Each patch cell starts at the centre of its placed neighbours, in passes
# so that cells joined only to other patch cells follow them. A cell joined
# only to nets of high fanout takes those nets too in the last passes.
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    set target [centre $inst [expr {$pass < 8 ? 16 : 100000}]]
    if {$target ne {}} {
      $inst setLocation {*}$target
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "patch cell [$inst getName] has no placed neighbour"
  }
}

# ==============================================================================
# Clock leaves of the new flops
# ==============================================================================

# Late arrival at a register clock pin at the slow corner, in ns
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $arrival
}

# A leaf behind a clock gate (a cell with a clock pin on the way to the
# root) ticks only while its gate is open. Run 14's first sign-off found the
# handshake register on such a leaf: its next state differed from the
# synthesis in equiv and rtl, and every gate-level run repeated a window
# request.
proc gated_leaf {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] != "NULL" || [$inst findITerm GATE] != "NULL"} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input == "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# Leaves of clk: nets that drive only register clock pins. The fanout limit
# of 8 binds clock nets too, so a leaf with room has fewer than eight.
set arrivals {}
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL" || [$inst findITerm SCD] == "NULL" || [$clock_pin getNet] == "NULL"} {
    continue
  }
  if {[clock_root $clock_pin] ne "clk"} {
    continue
  }
  set arrival [clock_arrival [$inst getName]/CLK]
  if {$arrival eq ""} {
    continue
  }
  lappend arrivals $arrival
  dict lappend leaves [[$clock_pin getNet] getName] $arrival
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $rpt "== Clock leaves\n"
puts $rpt [format "%-28s %10.3f ns" "clk mean arrival, slow" $mean]
puts $rpt [format "%-28s %10d" "clk register pins" [llength $arrivals]]

# Each new flop goes on the nearest leaf with room whose arrival lies within
# 0.05 ns of the mean, so that the neighbours' balance against the released
# insertion figures still holds.

puts $rpt "\n[format "%-44s %-24s %6s %10s %10s" flop leaf sinks arrival distance]"
# The new flops are placed with the patch's cells first, so that a flop
# sits among all its loads: the linearizer's start register drives some 40,
# and a leaf chosen from its input alone lay 400 um from them. The leaf and
# the scan position are then taken nearest to that place.
foreach flop $new_flops {
  set target [$flop getLocation]
  set best ""
  set best_distance 0
  dict for {name times} $leaves {
    set net [$block findNet $name]
    set sinks [llength [$net getITerms]]
    incr sinks -1
    set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$sinks >= 8 || abs($arrival - $mean) > 0.05 || [gated_leaf $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_arrival $arrival
      set best_sinks $sinks
    }
  }
  if {$best eq ""} {
    fail "no clk leaf with room near the mean arrival for [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  dict lappend leaves [$best getName] $best_arrival
  lappend touched [$best getName]
  puts $rpt [format "%-44s %-24s %6d %10.3f %10.1f" [$flop getName] [$best getName] [expr {$best_sinks + 1}] \
    $best_arrival [expr {$best_distance / 1000.0}]]
}

# ==============================================================================
# Scan chains
# ==============================================================================

# Each chain is traced back from its output to its input
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        return $flops
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      fail "scan chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] != "NULL"} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$inst findITerm D] != "NULL"} {
      set net [[$inst findITerm D] getNet]
    } elseif {[$inst findITerm A] != "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      fail "scan chain $chain: unexpected [[$inst getMaster] getName] [$inst getName]"
    }
  }
  fail "scan chain $chain does not reach scan_in\[$chain\]"
}

# A new flop goes into the shortest chain, after the clk flop of that chain
# nearest to it, so that the chains stay balanced to one flop and no lockup
# latch is needed.
set chain_of [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [trace_chain $chain]
  foreach flop $flops {
    dict set chain_of $flop $chain
  }
  lappend lengths [llength $flops]
}

puts $rpt "\n== Scan insertion\n"
foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set target [$flop getLocation]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] == "NULL" || [dict exists $is_new $inst]} {
      continue
    }
    if {![dict exists $chain_of $inst] || [lindex $lengths [dict get $chain_of $inst]] != $shortest} {
      continue
    }
    set output [[$inst findITerm Q] getNet]
    if {$output == "NULL" || [clock_root [$inst findITerm CLK]] ne "clk"} {
      continue
    }
    set next ""
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && ![dict exists $is_new [$iterm getInst]]
          && [clock_root [[$iterm getInst] findITerm CLK]] eq "clk"} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_next $next
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no scan position for [$flop getName]"
  }
  set chain_in [[$best findITerm Q] getNet]
  set chain_out [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $chain_in
  [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
  $best_next disconnect
  $best_next connect $chain_out
  lappend touched [$chain_in getName] [$chain_out getName] [[[$best findITerm SCE] getNet] getName]
  set chain [dict get $chain_of $best]
  dict set chain_of $flop $chain
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  puts $rpt [format "%-44s chain %d after %s" [$flop getName] $chain [$best getName]]
}

puts $rpt "\n== Scan chains\n"
puts $rpt [format "%-8s %8s %8s %8s  %s" chain flops hclk clk "last flop"]
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [trace_chain $chain]
  set hclk 0
  foreach flop $flops {
    if {[clock_root [$flop findITerm CLK]] eq "hclk"} {
      incr hclk
    }
  }
  puts $rpt [format "%-8d %8d %8d %8d  %s" $chain [llength $flops] $hclk [expr {[llength $flops] - $hclk}] \
    [[lindex $flops 0] getName]]
  incr total [llength $flops]
}
puts $rpt [format "%-8s %8d" total $total]

# Only the patch cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}


# ==============================================================================
# Routing
# ==============================================================================

# The netlist patch ran in another session and every cell must be placed
# before the incremental global route starts, so every net that the patch
# touched is reconnected inside it to mark it for routing.
global_route -start_incremental

# Spare groups on the sites that are still free. Their tie nets are new in
# this session, so the incremental route takes them.
source eco/spares.tcl

# The spares are already on legal sites. Set PLACED, they are locked with
# the other start cells in every later legalization.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
# A net that the patch created has neither wire nor guide, and the
# incremental route takes only nets that change inside it, so such a net is
# made again here under its own name.
set touched [lsort -unique $touched]
set rerouted 0
set remade 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins [$net getITerms]
  set wire [$net getWire]
  if {$wire == "NULL" && [$net getSigType] eq "SIGNAL"} {
    set copy [odb::dbNet_create $block eco_remade_net]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $copy
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
    incr remade
  } else {
    foreach iterm $pins {
      $iterm disconnect
    }
    foreach iterm $pins {
      $iterm connect $net
    }
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr rerouted
}
global_route -end_incremental -allow_congestion
global_connect

set drc_report $flow_dir/reports/e2_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
tee -variable antenna_log {check_antennas -report_file $flow_dir/reports/e2_route_antennas.log}
for {set round 0} {$round < 3 && [regexp {Found ([1-9][0-9]*) net violations} $antenna_log]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  tee -variable antenna_log {check_antennas -report_file $flow_dir/reports/e2_route_antennas.log}
}
# The placer's site map dates from the legalization above, before the spare
# groups, so it is built again with every cell locked before the fillers go in.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Every signal net with a load must have a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] != "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend unrouted [$net getName]
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] nets have no wire after routing: [lrange $unrouted 0 9]"
}

set violations 0
if {[file exists $drc_report]} {
  set fh [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
regexp {Found ([0-9]+) net violations} $antenna_log -> antenna_nets

# ==============================================================================
# Report and database
# ==============================================================================

write_stage e2_route

puts $rpt "\n== Routing\n"
puts $rpt [format "%-28s %8d" "patch cells placed" [llength $new_cells]]
puts $rpt [format "%-28s %8d" "nets routed again" $rerouted]
puts $rpt [format "%-28s %8d" "of them made in the patch" $remade]
puts $rpt [format "%-28s %8d" "router violations" $violations]
puts $rpt [format "%-28s %8s" "antenna nets" [expr {[info exists antenna_nets] ? $antenna_nets : "?"}]]
puts $rpt [format "%-28s %8d s" "stage run time" [expr {[clock seconds] - $start}]]
close $rpt
puts [exec cat $report]

if {$violations > 0} {
  fail "the patch route left $violations violations"
}
