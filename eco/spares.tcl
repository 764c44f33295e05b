# ==============================================================================
# spares.tcl: spare-cell groups for metal-only fixes
# ==============================================================================

# Needs proc fail from flow/common.tcl and KIT_DIR in the environment.

# ==============================================================================
# Groups
# ==============================================================================

# Two kinds alternate on a square grid, so that each kind lies within one
# pitch of any point, counted along x plus y. A group has exactly 8 inputs,
# the fanout limit of its tie cell. The XOR2 is built from the MUX2 and the
# inverter of a group of kind b. The densest tile of the signed-off layout
# needs 28 um of the search radius.
set spare_pitch  100
set spare_radius 40
set spare_tie    sg13g2_tielo
set spare_kinds {
  a {inv sg13g2_inv_2  nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1  aoi21 sg13g2_a21oi_1}
  b {inv sg13g2_inv_1  buf   sg13g2_buf_2    mux2 sg13g2_mux2_1  oai21 sg13g2_o21ai_1}
}

# ==============================================================================
# Free sites
# ==============================================================================

# Free area of the rows inside a box
proc spare_free_area {x0 y0 x1 y1} {
  upvar 1 rows rows gaps gaps starts starts row_ys row_ys row_height row_height
  set area  0
  set first [lsearch -integer -sorted -bisect $row_ys [expr {$y0 - 1}]]
  for {set index [expr {$first + 1}]} {$index < [llength $rows]} {incr index} {
    set y [lindex $row_ys $index]
    if {$y + $row_height > $y1} {
      break
    }
    set row_gaps  [lindex $gaps $index]
    set gap_index [lsearch -integer -sorted -bisect [lindex $starts $index] $x0]
    for {set gap_index [expr {max($gap_index, 0)}]} {$gap_index < [llength $row_gaps]} {incr gap_index} {
      lassign [lindex $row_gaps $gap_index] gap_x0 gap_x1
      if {$gap_x0 >= $x1} {
        break
      }
      incr area [expr {max(0, min($gap_x1, $x1) - max($gap_x0, $x0)) * $row_height}]
    }
  }
  return $area
}

# Nearest legal position for a cell of the given width: row index, x,
# distance along x plus y and gap index, or nothing within the radius.
proc spare_site {point_x point_y width radius} {
  upvar 1 rows rows gaps gaps starts starts row_ys row_ys row_height row_height site_width site_width
  set best  {}
  set first [lsearch -integer -sorted -bisect $row_ys [expr {$point_y - $radius - $row_height}]]
  for {set index [expr {max($first, 0)}]} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] y orient row_x0
    set offset [expr {$y + $row_height / 2 - $point_y}]
    if {$offset > $radius} {
      break
    }
    if {abs($offset) > $radius} {
      continue
    }
    set reach     [expr {$radius - abs($offset)}]
    set row_gaps  [lindex $gaps $index]
    set gap_index [lsearch -integer -sorted -bisect [lindex $starts $index] [expr {$point_x - $reach - $width}]]
    for {set gap_index [expr {max($gap_index, 0)}]} {$gap_index < [llength $row_gaps]} {incr gap_index} {
      lassign [lindex $row_gaps $gap_index] gap_x0 gap_x1
      if {$gap_x0 > $point_x + $reach} {
        break
      }
      if {$gap_x1 - $gap_x0 < $width} {
        continue
      }
      set x [expr {$row_x0 + round(($point_x - $width / 2.0 - $row_x0) / double($site_width)) * $site_width}]
      set x [expr {min(max($x, $gap_x0), $gap_x1 - $width)}]
      set distance [expr {abs($x + $width / 2.0 - $point_x) + abs($offset)}]
      if {$distance <= $radius && ($best eq {} || $distance < [lindex $best 2])} {
        set best [list $index $x $distance $gap_index]
      }
    }
  }
  return $best
}

# ==============================================================================
# Placement
# ==============================================================================

# The groups are built inside a proc, so that the ECO stage's own variables
# (cells, before) keep their values.
proc spare_groups {} {
  global spare_pitch spare_radius spare_tie spare_kinds
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # A later ECO round finds the groups of the first and keeps them
  set present 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr present
    }
  }
  if {$present > 0} {
    puts "spares: $present spare instances already present, none added"
    return
  }

  # Masters against the approved list
  if {![info exists ::env(KIT_DIR)]} {
    fail "KIT_DIR is not set, so the approved cell list cannot be read"
  }
  set fh [open $::env(KIT_DIR)/approved_cells.txt]
  set approved [split [string trim [read $fh]] "\n"]
  close $fh
  set names [list $spare_tie]
  dict for {kind cells} $spare_kinds {
    foreach {function name} $cells {
      lappend names $name
    }
  }
  set masters [dict create]
  foreach name [lsort -unique $names] {
    set master [[ord::get_db] findMaster $name]
    if {$master == "NULL"} {
      fail "spare master $name is not in the database's libraries"
    }
    if {$name ni $approved} {
      fail "spare master $name is not on the approved cell list"
    }
    dict set masters $name $master
  }

  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  if {$vdd == "NULL" || $vss == "NULL"} {
    fail "no VDD or VSS net for the spare cells"
  }

  # Fillers left by the caller
  set fillers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]] ||
        [string match sg13g2_decap_* [$master getName]]} {
      dict incr fillers [$master getName]
      odb::dbInst_destroy $inst
    }
  }
  puts "spares: fillers removed: [expr {[dict size $fillers] ? $fillers : 0}]"

  # Places before
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }

  # Rows
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]
  }]]
  set site       [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_ys     [lmap row $rows {lindex $row 0}]

  # Macros with their keep-outs, and placement blockages
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo == "NULL"} {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                             [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Taken spans by row height
  set boxes $keepouts
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set heights [lsort -unique -integer $row_ys]
  set taken   [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [lsearch -integer -sorted -bisect $heights [expr {$y0 - $row_height}]]
    for {set index [expr {max($first, 0)}]} {$index < [llength $heights]} {incr index} {
      set y [lindex $heights $index]
      if {$y >= $y1} {
        break
      }
      if {$y + $row_height > $y0} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }

  # Gaps on each row's site grid
  set free_sites 0
  set gaps       {}
  set starts     {}
  foreach row $rows {
    lassign $row y orient row_x0 row_x1
    set spans    [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set cursor   $row_x0
    set row_gaps {}
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span span_x0 span_x1
      set gap_x0 [expr {$row_x0 + (($cursor - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      set gap_x1 [expr {$row_x0 + ((min($span_x0, $row_x1) - $row_x0) / $site_width) * $site_width}]
      if {$gap_x1 > $gap_x0} {
        lappend row_gaps [list $gap_x0 $gap_x1]
        incr free_sites [expr {($gap_x1 - $gap_x0) / $site_width}]
      }
      set cursor [expr {max($cursor, $span_x1)}]
    }
    lappend gaps $row_gaps
    lappend starts [lmap gap $row_gaps {lindex $gap 0}]
  }
  set free_area [expr {$free_sites * $site_width * $row_height / double($dbu * $dbu)}]

  # Grid centred on the core
  set core        [$block getCoreArea]
  set pitch       [expr {round($spare_pitch * $dbu)}]
  set radius      [expr {round($spare_radius * $dbu)}]
  set core_width  [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  set columns     [expr {$core_width / $pitch + 1}]
  set lines       [expr {$core_height / $pitch + 1}]
  set first_x     [expr {[$core xMin] + ($core_width - ($columns - 1) * $pitch) / 2}]
  set first_y     [expr {[$core yMin] + ($core_height - ($lines - 1) * $pitch) / 2}]

  set table      {}
  set group      0
  set skipped    0
  set spares     0
  set spare_area 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set point_x [expr {$first_x + $column * $pitch}]
      set point_y [expr {$first_y + $line * $pitch}]
      set inside  0
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        incr skipped
        continue
      }
      set kind   [expr {($line + $column) % 2 ? "b" : "a"}]
      set tile   [spare_free_area [expr {$point_x - $pitch / 2}] [expr {$point_y - $pitch / 2}] \
                                  [expr {$point_x + $pitch / 2}] [expr {$point_y + $pitch / 2}]]
      set prefix [format "spare_g%03d" $group]
      set net    [odb::dbNet_create $block ${prefix}_low]

      # Wide cells first, so that they take the gaps nearest the point
      set order [lsort -integer -decreasing -index 2 [lmap {function name} \
        [concat [dict get $spare_kinds $kind] [list tie $spare_tie]] {
          list $function $name [[dict get $masters $name] getWidth]
        }]]
      set farthest  0
      set functions {}
      foreach item $order {
        lassign $item function name width
        set found [spare_site $point_x $point_y $width $radius]
        if {$found eq {}} {
          fail [format "group %s at (%.2f, %.2f) um: no free site for %s within %s um" $prefix \
            [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}] $name $spare_radius]
        }
        lassign $found index x distance gap_index
        lassign [lindex $rows $index] y orient

        # Supply pins, and inputs or the tie output on the group's net
        set inst [odb::dbInst_create $block [dict get $masters $name] ${prefix}_$function]
        if {$inst == "NULL"} {
          fail "instance ${prefix}_$function could not be created"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          set type [[$iterm getMTerm] getSigType]
          if {$type eq "POWER"} {
            $iterm connect $vdd
          } elseif {$type eq "GROUND"} {
            $iterm connect $vss
          } elseif {$function eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        $inst setDoNotTouch 1

        # Gap split round the new cell
        lassign [lindex $gaps $index $gap_index] gap_x0 gap_x1
        set pieces {}
        if {$x > $gap_x0} {
          lappend pieces [list $gap_x0 $x]
        }
        if {$gap_x1 > $x + $width} {
          lappend pieces [list [expr {$x + $width}] $gap_x1]
        }
        lset gaps $index [lreplace [lindex $gaps $index] $gap_index $gap_index {*}$pieces]
        lset starts $index [lmap gap [lindex $gaps $index] {lindex $gap 0}]

        set farthest [expr {max($farthest, $distance)}]
        incr spare_area [expr {$width * $row_height}]
        if {$function ne "tie"} {
          incr spares
          lappend functions $function
        }
      }

      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads != 8} {
        fail "group $prefix has $loads tied inputs instead of 8"
      }
      $net setDoNotTouch 1
      lappend table [format "%-12s %-4s %9.2f %9.2f %8.2f %10.0f  %s" $prefix $kind \
        [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}] \
        [expr {$farthest / double($dbu)}] [expr {$tile / double($dbu * $dbu)}] $functions]
      incr group
    }
  }

  # Places after
  set moved 0
  set seen  0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
      continue
    }
    incr seen
    set place [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      if {[incr moved] <= 20} {
        puts "spares: $name moved or changed to $place"
      }
    }
  }
  if {$moved > 0 || $seen != [dict size $before]} {
    fail "$moved existing instances moved, [dict size $before] before and $seen after the spare groups"
  }

  # Table, one line at a time, since one long write came out garbled in a
  # redirected log
  puts [format "%-12s %-4s %9s %9s %8s %10s  %s" group kind "x um" "y um" "reach um" "tile um2" cells]
  foreach line $table {
    puts $line
  }
  set spare_area [expr {$spare_area / double($dbu * $dbu)}]
  puts [format "spares: %d groups on a %d um grid (%d points in keep-outs), %d spare and %d tie cells,\
    %.0f um2, %.2f%% of the core's %.0f um2 of free sites" $group $spare_pitch $skipped $spares $group \
    $spare_area [expr {100.0 * $spare_area / $free_area}] $free_area]
}

spare_groups
