# ==============================================================================
# eco.tcl: ECO round of 2.0, with held spare tie nets
# ==============================================================================

source flow/common.tcl

# Each round reads the database and parasitics of the one before
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

set ::clock_tree_built 1
load_stage $input.odb

set block  [ord::get_db_block]
set report $flow_dir/reports/$output.rpt
set start  [clock seconds]

# Clock gates, the bus keeper and the platform's barred flop stay out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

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

# ==============================================================================
# Extracted timing
# ==============================================================================

# Extraction in this session would drop the router's patches, so the
# parasitics come from the extraction stage, one file for each corner.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${input}_$corner.spef
}
set_propagated_clock [all_clocks]
set before [timing_rows]

# Nets over the slew or capacitance limit after extraction
tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -violators}
set fh [open $flow_dir/reports/${output}_electrical_before.rpt w]
puts $fh $electrical
close $fh
set electrical_nets [dict create]
foreach line [split $electrical "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
    set net [get_nets -of_objects [get_pins $pin]]
    dict set electrical_nets [get_full_name $net] $net
  }
}
puts "nets over the slew or capacitance limit: [dict size $electrical_nets]"

# Extraction splits a few routed nets into pieces that it does not join, so
# their loads carry no parasitics. Those nets are routed again.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set split_nets [dict create]
set partial [string first "partially unannotated drivers" $annotation]
if {$partial >= 0} {
  foreach line [lrange [split [string range $annotation $partial end] "\n"] 1 end] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    set iterm [$block findITerm $driver]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      dict set split_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
puts "nets with partial parasitics: [dict keys $split_nets]"

# ==============================================================================
# Repair
# ==============================================================================

# Cells are recorded before the repair, so that every net on a new, moved or
# resized cell loses its wires and is routed again.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# A tie net that extraction splits gets a second tie cell for the loads that
# were left without parasitics, so that no route has to join the two parts.
set tie_loads [dict create]
if {$partial >= 0} {
  set driver ""
  foreach line [lrange [split [string range $annotation $partial end] "\n"] 1 end] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    if {$driver ne "" && [regexp {^  (\S+)$} $line -> load]} {
      set master [[[$block findITerm $driver] getInst] getMaster]
      if {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
        dict lappend tie_loads $driver $load
      }
    }
  }
}
set split_ties 0
dict for {driver loads} $tie_loads {
  set master [[[$block findITerm $driver] getInst] getMaster]
  set name [format "tie_split_%d" $split_ties]
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach supply {VDD VSS} {
    [$tie findITerm $supply] connect [$block findNet $supply]
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  # A spare group's tie net and cells are held, so they are released for
  # the move and held again, the new tie cell with them.
  set old_net [[$block findITerm $driver] getNet]
  set net_held [$old_net isDoNotTouch]
  $old_net setDoNotTouch 0
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set iterm [$block findITerm $load]
    if {$iterm == "NULL"} {
      fail "no pin $load on the split tie net of $driver"
    }
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    set was_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $was_held
    if {$was_held} {
      $tie setDoNotTouch 1
    }
    incr sum_x $x
    incr sum_y $y
  }
  $old_net setDoNotTouch $net_held
  $net setDoNotTouch $net_held
  $tie setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $tie setPlacementStatus PLACED
  incr split_ties
}
puts "tie cells added for split tie nets: $split_ties"

# Nets that repair_design changes are estimated from placement, the rest
# keep their extracted parasitics. Estimates from the incremental global
# route stopped on a net whose pins had left its guides (RSZ-0074), and
# repair_timing takes them on a routed design of its own accord.
est::set_parasitics_src placement

repair_design -slew_margin 10 -cap_margin 10

# The resizer judges a net by its Steiner estimate, which can lie inside the
# limits where extraction does not. Nets that extraction put over a limit
# are repaired one at a time with half the limit as margin.
set max_length [rsz::check_max_wire_length 0 false]
dict for {name net} $electrical_nets {
  rsz::repair_net_cmd $net $max_length 50 50
}
puts "after repair_design\n[join [timing_rows] "\n"]"
# Buffer removal is skipped, since its slew estimate crashed on extracted
# parasitics (rsz::Resizer::stitchTrees). Buffering strung chains of up to
# 40 rebuffer cells through the lanes' adders in 2.0's first pass, which
# read -2.465 ns at the end, so the rounds repair by sizing, swapping and
# cloning.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 0.03

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] &&
      [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set changed_nets [dict merge $changed_nets $split_nets]
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
global_connect

# ==============================================================================
# Detailed route of the changed nets
# ==============================================================================

# The fillers go back after routing, since the router stopped on a database
# filled before it.
set drc_report $flow_dir/reports/${output}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
tee -variable antenna_log {check_antennas -report_file $flow_dir/reports/${output}_antennas.log}

# One round of diodes left a net over the ratio once, so up to three run
for {set round 0} {$round < 3 && [regexp {Found ([1-9][0-9]*) net violations} $antenna_log]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  tee -variable antenna_log {check_antennas -report_file $flow_dir/reports/${output}_antennas.log}
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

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

write_stage $output

# The figures after the ECO are those of the final stage's extraction
set rpt [open $report w]
puts $rpt "== ECO round on $input\n"
puts $rpt [format "%-28s %8d" "new, moved or resized cells" $changed_cells]
puts $rpt [format "%-28s %8d" "nets routed again" [dict size $changed_nets]]
puts $rpt [format "%-28s %8d" "of them with split parasitics" [dict size $split_nets]]
puts $rpt [format "%-28s %8d" "router violations" $violations]
puts $rpt [format "%-28s %8s" "antenna nets" [expr {[info exists antenna_nets] ? $antenna_nets : "?"}]]
puts $rpt "\n== Timing before the ECO, propagated clocks, extracted parasitics\n"
puts $rpt [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $rpt [join $before "\n"]
puts $rpt ""
puts $rpt [format "%-28s %8d s" "stage run time" [expr {[clock seconds] - $start}]]
close $rpt
puts [exec cat $report]

if {$violations > 0} {
  fail "the ECO route left $violations violations"
}
