# ==============================================================================
# check_models.tcl: port timing of the block or of its model
# ==============================================================================
# sta -no_init -exit scripts/check_models.tcl, one side and corner a session,
# as scripts/check_models.py runs it. Environment: CHECK_SIDE (block or model),
# CHECK_MODE (func or shift), CHECK_CORNER, CHECK_SDC (constraints of that
# mode), CHECK_TABLE (output), CHECK_THREADS; for the block
# CHECK_NETLIST, CHECK_SPEF, PLATFORM_DIR and PDK_ROOT; for the model
# CHECK_MODEL (max), CHECK_MIN_MODEL and CHECK_WRAPPER (Verilog written here).
# CHECK_LOADS (pF) are the output loads between the model's table points.

set started [clock milliseconds]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK-ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "CHECK-ERROR: $message"
  exit 1
}

proc object_name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  get_full_name $object
}

proc readable {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  return $file
}

set side   [setting CHECK_SIDE]
set mode   [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set sdc    [readable [setting CHECK_SDC]]
set table  [setting CHECK_TABLE]
sta::set_thread_count [setting CHECK_THREADS]

set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $views $corner]} {
  fail "CHECK_CORNER is $corner, not one of [dict keys $views]"
}
lassign [dict get $views $corner] cell_view sram_view
if {$mode ni {func shift}} {
  fail "CHECK_MODE is $mode, not func or shift"
}

# ------------------------------------------------------------------------------
# Block: final netlist, the corner's views and parasitics
# ------------------------------------------------------------------------------

proc load_block {} {
  global cell_view sram_view
  set netlist [readable [setting CHECK_NETLIST]]
  set spef    [readable [setting CHECK_SPEF]]
  set sram_dir [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib

  read_liberty [readable [setting PLATFORM_DIR]/lib/$cell_view.lib]
  set handle [open $netlist]
  set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $handle]]]
  close $handle
  foreach macro $macros {
    read_liberty [readable $sram_dir/${macro}_$sram_view.lib]
  }
  read_verilog $netlist
  link_design fanbeam
  read_parasitics
}

proc read_parasitics {} {
  set spef [readable [setting CHECK_SPEF]]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# ------------------------------------------------------------------------------
# Model: the cell fanbeam in a wrapper whose ports carry the same names
# ------------------------------------------------------------------------------

# The max model times the late arrivals and the min model the early ones, as
# the chip reads them with read_liberty -max and -min.
proc load_model {} {
  read_liberty -max [readable [setting CHECK_MODEL]]
  read_liberty -min [readable [setting CHECK_MIN_MODEL]]
  set cells [get_lib_cells -quiet */fanbeam]
  if {[llength $cells] != 2} {
    fail "[setting CHECK_MODEL] and [setting CHECK_MIN_MODEL] hold [llength $cells] cells named fanbeam, not one each"
  }

  # Both cells must carry the same ports and arcs, or the min model is not
  # applied where the max model is.
  set shapes {}
  foreach cell $cells {
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set name [get_name $port]
      set direction [sta::liberty_port_direction $port]
      if {$direction ni {input output}} {
        fail "model port $name is $direction"
      }
      set range ""
      if {[$port is_bus]} {
        if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb]} {
          fail "model bus [$port bus_name] has no range"
        }
        set range " \[$msb:$lsb\]"
      }
      lappend declarations "  $direction$range $name;"
      lappend connections "    .$name\($name\)"
    }
    $ports finish
    set arcs [lsort [lmap arc_set [$cell timing_arc_sets] {
      list [object_name [$arc_set from]] [object_name [$arc_set to]] [$arc_set role]
    }]]
    lappend shapes [list $declarations $arcs]
  }
  if {[lindex $shapes 0 0] ne [lindex $shapes 1 0]} {
    fail "the min and max models differ in their ports"
  }
  if {[lindex $shapes 0 1] ne [lindex $shapes 1 1]} {
    fail "the min and max models differ in their timing arcs"
  }
  set ::model_arcs [lindex $shapes 0 1]

  set wrapper [setting CHECK_WRAPPER]
  set handle [open $wrapper w]
  set names [lmap line $declarations {string trimright [lindex $line end] ";"}]
  puts $handle "module fanbeam_wrapper ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  fanbeam u_model (\n[join $connections ,\n]\n  );"
  puts $handle "endmodule"
  close $handle

  read_verilog $wrapper
  link_design fanbeam_wrapper
}

if {$side eq "block"} {
  load_block
} elseif {$side eq "model"} {
  load_model
} else {
  fail "CHECK_SIDE is $side, not block or model"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC is read as the model writer reads it, with its port delays, driving
# cells, input transitions and derates set aside, since write_timing_model
# also sets port delays, external loads and derates aside. Clocks, uncertainty,
# case analysis, exceptions and the output load stay.
set held_commands {set_input_delay set_output_delay set_driving_cell set_input_transition set_timing_derate}

# The global names are imports of the sta namespace's procs, so they become
# aliases of the namespace names while the SDC is read.
set origins {}
foreach command $held_commands {
  set origin [namespace origin $command]
  dict set origins $command $origin
  rename $origin ${origin}_held
  proc $origin {args} [list incr ::held_count($command)]
  set ::held_count($command) 0
  if {"::$command" ne $origin && [info commands ::$command] ne ""} {
    rename ::$command {}
    interp alias {} ::$command {} $origin
  }
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$read_error} {
  fail "reading $sdc: $message"
}

dict for {command origin} $origins {
  rename $origin {}
  rename ${origin}_held $origin
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

set out [open $table w]

proc emit {args} {
  puts $::out [join $args \t]
}

emit session $side $corner

# Every arc of the model, with the clocks of its related port
if {$side eq "model"} {
  set clocks_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend clocks_of [get_full_name $source] [get_full_name $clock]
    }
  }
  foreach arc $::model_arcs {
    lassign $arc from to role
    set clocks [expr {[dict exists $clocks_of $from] ? [join [dict get $clocks_of $from] ,] : "-"}]
    emit model_arc $from $to $role $clocks
  }
}

foreach command $held_commands {
  emit held $command $::held_count($command)
}
foreach line [split $sdc_log \n] {
  if {[regexp {(Warning|Error)} $line]} {
    emit sdc_warning $line
  }
}

# Ports, with the value that case analysis holds them at and the number of
# instance pins on their nets
set data_inputs [all_inputs -no_clocks]
set clock_inputs {}
foreach port [all_inputs] {
  if {$port ni $data_inputs} {
    lappend clock_inputs $port
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set pin [sta::get_port_pin $port]
  set value [sta::pin_sim_logic_value $pin]
  set role [expr {$port in $clock_inputs ? "clock" : [sta::pin_direction $pin]}]
  # A top-level port pin has no net of its own, only its term has one.
  set net [[$pin term] net]
  set others [expr {$net eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  emit port [get_full_name $port] $role [expr {$value in {0 1} ? $value : "-"}] $others
}

# ------------------------------------------------------------------------------
# Port timing at each clock
# ------------------------------------------------------------------------------

# Every data input gets an input delay of 0 from the clock port edge and every
# output an output delay of 0, one clock at a time. Only paths launched and
# captured by that clock are recorded, as each model arc refers to one clock.
proc launch_edge_time {end} {
  if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v])} [[$end path] tag] -> clock mark]} {
    fail "unparsed path tag [[$end path] tag]"
  }
  [sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]
}

# Earliest and latest arrival at every output from the registers of one
# clock, recorded under the given kind
proc record_arrivals {clock args} {
  set name [get_full_name $clock]
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      set found {}
      foreach end [find_timing_paths -${rf}_to $port -path_delay min_max \
                     -group_path_count 50 -endpoint_path_count 50] {
        if {[object_name [get_property $end startpoint_clock]] ne $name} {
          continue
        }
        set start [get_property $end startpoint]
        if {[$start is_top_level_port]} {
          continue
        }
        set bound [$end min_max]
        set time [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [launch_edge_time $end]]}]
        if {![dict exists $found $bound]
            || ($bound eq "max" && $time > [lindex [dict get $found $bound] 0])
            || ($bound eq "min" && $time < [lindex [dict get $found $bound] 0])} {
          dict set found $bound [list $time [get_full_name $start]]
        }
      }
      dict for {bound value} $found {
        lassign $value time start
        emit {*}$args [get_full_name $port] $name $bound $rf [format %.5f $time] $start
      }
    }
  }
}

foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_full_name $clock]
  set_input_delay  0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]

  foreach port $data_inputs {
    foreach rf {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
                     -group_path_count 50 -endpoint_path_count 1] {
        if {[object_name [get_property $end startpoint_clock]] ne $name
            || [object_name [get_property $end endpoint_clock]] ne $name} {
          continue
        }
        set endpoint [get_property $end endpoint]
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        if {[$end is_output_delay]} {
          set key [list through [get_full_name $port] [get_full_name $endpoint] $check]
        } else {
          set key [list check [get_full_name $port] $check]
        }
        set slack [get_property $end slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [get_full_name $endpoint] [$end check_role] [$end is_path_delay]]
        }
      }
      dict for {key value} $worst {
        lassign $key kind from to check
        if {$kind eq "check"} {
          lassign $value slack endpoint role path_delay
          emit check $from $name $to $rf [format %.5f $slack] $role $path_delay $endpoint
        } else {
          lassign $value slack endpoint role path_delay
          emit through $from $to $name $check $rf [format %.5f $slack]
        }
      }
    }
  }

  record_arrivals $clock arrival
}

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

# The model's clock tree arcs against the block's own register latency, both
# as report_clock_latency gives them with internal latency included.
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  emit latency_report [get_full_name $clock] [string map {\n | \t { }} $report]
}

# ------------------------------------------------------------------------------
# Arrivals between the load points
# ------------------------------------------------------------------------------

# OpenSTA keeps a net's reduced parasitics after a load change, so the block
# reads its parasitics again after each set_load.
set loads [expr {[info exists ::env(CHECK_LOADS)] ? $::env(CHECK_LOADS) : {}}]
foreach load $loads {
  set_load $load [all_outputs]
  if {$side eq "block"} {
    read_parasitics
  }
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    set_output_delay 0 -clock $clock [all_outputs]
    record_arrivals $clock arrival_at $load
  }
}

close $out
puts [format "%s %s: %s in %.1f s" $side $corner $table \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
