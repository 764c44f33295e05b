# ==============================================================================
# output_arcs.tcl: clock-to-output tables measured on the block
# ==============================================================================
# Sourced by scripts/write_model.tcl after write_timing_model, in the session
# that holds the block with the corner's parasitics and constraints.

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

# Arrival and transition at every output port for each load, as a dict
# {port {{clock edge} {bound {rf {{delay slew} ...}}}}} with one pair a load.
# Times are in ns from the launching edge at the clock port.
#
# OpenSTA 3.1 keeps a net's reduced parasitics once delays are found, and a new
# set_load does not rebuild them. The parasitics are therefore read again
# (reload) after every load change, or the first load's driver model stays.
proc measure_output_arcs {loads reload} {
  unset_timing_derate
  set clocks [lmap clock [all_clocks] {get_full_name $clock}]
  set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

  set measured {}
  foreach load $loads {
    set_load $load [all_outputs]
    {*}$reload
    sta::worst_slack_cmd max

    foreach name $outputs {
      set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
      set found {}
      foreach bound {max min} {
        foreach rf {rise fall} {
          set paths [$vertex path_iterator $rf $bound]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]
                || $clock ni $clocks
                || [[[$path start_path] pin] is_top_level_port]} {
              continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set delay [expr {[sta::time_sta_ui [$path arrival]]
                             - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
            set key [list $name [list $clock $edge] $bound $rf]
            if {![dict exists $found $key]
                || ($bound eq "max" && $delay > [dict get $found $key])
                || ($bound eq "min" && $delay < [dict get $found $key])} {
              dict set found $key $delay
            }
          }
          $paths finish
        }
      }
      dict for {key delay} $found {
        set slew [sta::time_sta_ui [$vertex slew [lindex $key 3] [lindex $key 2]]]
        dict lappend measured $key [list $delay $slew]
      }
    }
  }

  # Every arc must hold both bounds and both output edges at every load.
  set arcs {}
  dict for {key pairs} $measured {
    lassign $key name group
    foreach bound {max min} {
      foreach rf {rise fall} {
        if {![dict exists $measured [list $name $group $bound $rf]]
            || [llength [dict get $measured [list $name $group $bound $rf]]] != [llength $loads]} {
          fail "output $name from $group has no $bound $rf arrival at every load"
        }
      }
    }
    dict set arcs {*}$key $pairs
  }
  return $arcs
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Index of the brace that closes the group opened at open.
proc group_end {text open} {
  set depth 0
  set position $open
  while {[regexp -indices -start $position {[{}]} $text match]} {
    set position [lindex $match 0]
    if {[string index $text $position] eq "\{"} {
      incr depth
    } else {
      incr depth -1
      if {$depth == 0} {
        return $position
      }
    }
    incr position
  }
  fail "unbalanced braces in the tool's model"
}

proc table_text {kind index values} {
  set indent "          "
  return [join [list \
    "        $kind\(output_load\) \{" \
    "${indent}index_1(\"[join [lmap value $index {format %.5f $value}] {, }]\");" \
    "${indent}values(\"[join [lmap value $values {format %.5f $value}] {, }]\");" \
    "        \}"] \n]
}

proc timing_text {clock edge tables bound capacitance loads} {
  set index [lmap load $loads {expr {$capacitance + $load}}]
  set lines [list "      timing() \{" \
    "        related_pin : \"$clock\";" \
    "        timing_type : [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}];"]
  foreach rf {rise fall} {
    set pairs [dict get $tables $bound $rf]
    lappend lines [table_text cell_$rf $index [lmap pair $pairs {lindex $pair 0}]]
    lappend lines [table_text ${rf}_transition $index [lmap pair $pairs {lindex $pair 1}]]
  }
  lappend lines "      \}"
  return [join $lines \n]
}

# The tool's model with its clock-to-output groups replaced by the measured
# tables of one bound. The index is the pin capacitance the tool wrote (the
# block's own net at the port) plus the external load, because OpenSTA counts
# a cell's output pin capacitance into total_output_net_capacitance.
proc replace_output_arcs {text arcs bound loads library} {
  if {![regsub {library \(\S+\)} $text "library ($library)" text]} {
    fail "no library group in the tool's model"
  }

  set template [join [list \
    "  lu_table_template(output_load) \{" \
    "    variable_1 : total_output_net_capacitance;" \
    "    index_1(\"[join [lmap load $loads {format %.5f $load}] {, }]\");" \
    "  \}" "" ""] \n]
  set cell [string first "  cell (" $text]
  if {$cell < 0} {
    fail "no cell group in the tool's model"
  }
  set text "[string range $text 0 [expr {$cell - 1}]]$template[string range $text $cell end]"

  set replaced {}
  set position 0
  while {[regexp -indices -start $position {pin\("([^"]+)"\) \{} $text match name]} {
    set name [string range $text {*}$name]
    set open [expr {[lindex $match 1]}]
    set close [group_end $text $open]
    set body [string range $text $open $close]
    set position [expr {$close + 1}]
    if {![regexp {direction : output;} $body]} {
      continue
    }
    if {![regexp {capacitance : ([0-9.eE+-]+);} $body -> capacitance]} {
      fail "output $name has no capacitance in the tool's model"
    }

    # Tool's clock-to-output groups out
    set kept {}
    set tool_groups {}
    set cursor 0
    while {[regexp -indices -start $cursor {\n\s*timing\(\) \{} $body group]} {
      set group_open [lindex $group 1]
      set group_close [group_end $body $group_open]
      set group_text [string range $body [lindex $group 0] $group_close]
      append kept [string range $body $cursor [expr {[lindex $group 0] - 1}]]
      if {[regexp {timing_type : (rising|falling)_edge;} $group_text -> edge]
          && [regexp {related_pin : "([^"]+)";} $group_text -> clock]} {
        lappend tool_groups [list $clock [expr {$edge eq "rising" ? "rise" : "fall"}]]
      } else {
        append kept $group_text
      }
      set cursor [expr {$group_close + 1}]
    }
    set tail [string range $body $cursor end]

    set groups [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    set measured [lsort [lmap group [dict keys $groups] {
      list [get_full_name [get_property [sta::find_clock [lindex $group 0]] sources]] [lindex $group 1]
    }]]
    if {$measured ne [lsort $tool_groups]} {
      fail "output $name: the tool wrote clock-to-output arcs {[lsort $tool_groups]}, the block times {$measured}"
    }

    set added {}
    dict for {group tables} $groups {
      lassign $group clock edge
      foreach source [get_property [sta::find_clock $clock] sources] {
        lappend added [timing_text [get_full_name $source] $edge $tables $bound $capacitance $loads]
      }
    }
    set closing [string last \n $tail]
    set tail "[string range $tail 0 [expr {$closing - 1}]]\n[join $added \n][string range $tail $closing end]"
    set new_body "$kept$tail"
    set text [string replace $text $open $close $new_body]
    set position [expr {$open + [string length $new_body]}]
    lappend replaced $name
  }

  foreach name [dict keys $arcs] {
    if {$name ni $replaced} {
      fail "output $name has no pin group in the tool's model"
    }
  }
  return $text
}

proc write_output_arcs {tool_model max_model min_model arcs loads} {
  set handle [open $tool_model]
  set text [read $handle]
  close $handle
  set corner_library [regexp -inline {library \((\S+)\)} $text]
  if {$corner_library eq ""} {
    fail "no library group in $tool_model"
  }
  set library [lindex $corner_library 1]

  set models [list $max_model [replace_output_arcs $text $arcs max $loads $library] \
                  $min_model [replace_output_arcs $text $arcs min $loads ${library}_min]]
  foreach {file model} $models {
    set handle [open $file w]
    puts -nonewline $handle $model
    close $handle
  }
}
