# ==============================================================================
# timing.tcl: timing repair of the patch, released cells untouched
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

# The released cells keep their masters and places, so repair works only on
# the patch's cells and nets and on the buffers it adds. Fillers come and go
# with every round.
set fh [open $flow_dir/start_cells.txt]
set start_cells [dict create]
foreach name [split [read $fh] "\n"] {
  if {$name ne ""} {
    dict set start_cells $name 1
  }
}
close $fh
# The resizer cannot buffer a net in front of a held load, so the cells on
# the nets of the patch's own cells stay free. Legalization locks them all
# the same, so a resized one keeps its place.
set free [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      dict set free [[$other getInst] getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $free [$inst getName]]} {
    continue
  }
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "released cells held: [llength $held], on the patch's nets: [dict size $free]"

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
# A spare group's second tie cell is held like its spares.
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
  set name [format "eco_tie_split_%d" $split_ties]
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]

  # A held cell is skipped by global_connect, so the supplies are joined here
  foreach supply {VDD VSS} {
    [$tie findITerm $supply] connect [$block findNet $supply]
  }
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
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

# Hold is repaired first, on the extracted parasitics alone. The placement
# estimates below shorten the clock leaves' wires, which hid a hold miss of
# 0.008 ns at an input register of the patch through two rounds.
repair_timing -hold -hold_margin 0.03

# Setup is first repaired by sizing alone on the extracted parasitics: a
# resized cell keeps its nets' extracted wires, so the repair sees the
# detours of the patch's routes (run 14: a 4-pin net of 89 um span routed
# over 580 um around the channel between the control registers' SRAM and
# the one below it). On run 14's first round this took -3.721 ns to -2.108
# ns with 29 cells upsized.
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -skip_buffer_removal
puts "after sizing on extracted parasitics\n[join [timing_rows] "\n"]"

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
# The patch's nets are routed in a core whose tracks release 1.0 already
# uses, so they detour and couple more than the placement estimate assumes.
# On run 13's final layout the extracted wire capacitance of the 252
# linearizer patch nets summed to 1.70 times their placement estimate (up
# to 6 times on single nets), and the repair rounds, which estimate every
# net that they change, read +0.054 ns where extraction then read -2.093
# ns. The signal wire estimate is scaled by that ratio for the setup repair.
# repair_design keeps the platform's figures, since with the scaled ones it
# estimated a released net over its capacitance limit and stopped on its
# held loads (RSZ-3006).
set eco_wire_scale 1.70
set fh [open $platform_dir/setRC.tcl]
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} [read $fh] -> wire_r wire_c]} {
  fail "no signal wire RC in the platform's setRC.tcl"
}
close $fh
set_wire_rc -signal -resistance [expr {$wire_r * $eco_wire_scale}] \
  -capacitance [expr {$wire_c * $eco_wire_scale}]

# Buffer removal is skipped, since its slew estimate crashed on extracted
# parasitics (rsz::Resizer::stitchTrees).
# The second round only sizes: its buffering would build trees from the
# global routes, which stopped on a net of round 1's buffers whose route no
# longer reached its pins (RSZ-0074).
if {$output eq "e3_timing1"} {
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -skip_buffering
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# The released cells keep their places in legalization. A released cell
# that drives or loads a patch net may be resized (run 14: the west input
# buffers of the projection tags, upsized to drive the patch's compare); it
# no longer fits its site, so it is legalized with the patch's cells and the
# new buffers, and the frozen table lists it as moved.
set locked {}
set resized_start {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized_start $name
      continue
    }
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

# One round of diodes left a net over the ratio once, so up to three run.
# The diodes' own incremental route may leave guides marked congested, as
# the patch's route does, and the detailed router would refuse them.
for {set round 0} {$round < 3 && [regexp {Found ([1-9][0-9]*) net violations} $antenna_log]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -allow_congestion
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
puts $rpt [format "%-28s %8d" "released cells resized" [llength $resized_start]]
foreach name $resized_start {
  lassign [dict get $cells $name] master location
  set inst [$block findInst $name]
  puts $rpt [format "  %-40s %s -> %s, %s" $name $master [[$inst getMaster] getName] \
    [expr {$location eq [$inst getLocation] ? "in place" : "moved"}]]
}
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
