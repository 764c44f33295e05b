# ==============================================================================
# pdn.tcl: power grid and west-edge port registers of 2.0
# ==============================================================================

source flow/pdn.tcl

# ==============================================================================
# West-edge port registers
# ==============================================================================

# The request flop behind win_valid and every register wired straight to a
# proj_ or win_ port are fixed beside their pins before global placement,
# so that the acquisition buffer's budgets see a short route. The placer
# then pulls their logic towards them.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set site   [[lindex [$block getRows] 0] getSite]
set west_x [expr {[[$block getCoreArea] xMin] + 21 * [$site getWidth]}]

set west_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match proj_* $name] && ![string match win_* $name]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    if {[$bterm getIoType] == "OUTPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend west_registers [list $pin_y $inst $name]
    }
  }
}
if {[llength $west_registers] == 0} {
  fail "no register is wired straight to a west-edge port"
}

# Rows that reach the strip, with the next free x in each
set free_x [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $west_x && [$box xMax] > $west_x + round(60.0 * $dbu)} {
    dict set free_x [$box yMin] [list $west_x [$row getOrient]]
  }
}

set rpt [open $flow_dir/reports/4_pdn.rpt a]
puts $rpt "\n== West-edge port registers\n"
foreach entry [lsort -integer -index 0 $west_registers] {
  lassign $entry pin_y inst port
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row_y [dict keys $free_x] {
    lassign [dict get $free_x $row_y] x orient
    set cost [expr {abs($row_y - $pin_y) + ($x - $west_x)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $row_y $x $orient]
    }
  }
  lassign $best cost row_y x orient
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  dict set free_x $row_y [list [expr {$x + $width}] $orient]
  puts $rpt [format "%-14s %-48s %9.2f %9.2f" $port [$inst getName] [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
}
puts $rpt [format "\n%d registers fixed" [llength $west_registers]]
close $rpt

write_stage 4_pdn
