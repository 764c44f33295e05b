# ==============================================================================
# write_model.tcl: Liberty timing model of one mode and corner
# ==============================================================================
# sta -no_init -exit scripts/write_model.tcl with MODEL_NETLIST, or
# openroad -no_init -exit scripts/write_model.tcl with MODEL_DATABASE instead.
# Environment: MODEL_MODE (func or shift), MODEL_CORNER (slow, typ or fast),
# MODEL_SPEF, MODEL_SDC, MODEL_LIB and MODEL_MIN_LIB (outputs), PLATFORM_DIR
# and PDK_ROOT, and MODEL_THREADS (4) and MODEL_LOADS (pF).

set started [clock milliseconds]

set usage "usage: MODEL_NETLIST=final.v (sta) or MODEL_DATABASE=final.odb (openroad),
  optional MODEL_MODE=func|shift (default func), MODEL_CORNER=slow|typ|fast,
  MODEL_SPEF=parasitics of that corner (final_slow.spef, final.spef,
  final_fast.spef), MODEL_SDC=constraints of that mode (func.sdc or
  shift.sdc) without set_driving_cell, MODEL_LIB=output Liberty for max
  and setup, optional MODEL_MIN_LIB (default <MODEL_LIB>_min.lib) for min,
  PLATFORM_DIR, PDK_ROOT, optional MODEL_THREADS (default 4) and MODEL_LOADS
  (output loads of the clock-to-output tables, pF)"

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MODEL-ERROR: $name is not set\n$::usage"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "MODEL-ERROR: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Mode and corner
# ------------------------------------------------------------------------------

set mode func
if {[info exists ::env(MODEL_MODE)] && $::env(MODEL_MODE) ne ""} {
  set mode $::env(MODEL_MODE)
}
if {$mode ni {func shift}} {
  fail "MODEL_MODE is $mode, not func or shift\n$usage"
}

# Exactly one corner is loaded. With several, the fast view takes the slow
# clock-to-output and hides hold misses at the chip level.
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]

set corner [setting MODEL_CORNER]
if {![dict exists $views $corner]} {
  fail "MODEL_CORNER is $corner, not one of [dict keys $views]\n$usage"
}
lassign [dict get $views $corner] cell_view sram_view

# The func libraries keep the names that release 1.1 delivered.
set library fanbeam_$corner
if {$mode ne "func"} {
  set library fanbeam_${mode}_$corner
}

set platform_dir [setting PLATFORM_DIR]
set sram_dir     [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set spef         [setting MODEL_SPEF]
set sdc          [setting MODEL_SDC]
set output       [setting MODEL_LIB]
set min_output   [file rootname $output]_min.lib
if {[info exists ::env(MODEL_MIN_LIB)] && $::env(MODEL_MIN_LIB) ne ""} {
  set min_output $::env(MODEL_MIN_LIB)
}
if {[file normalize $min_output] eq [file normalize $output]} {
  fail "MODEL_MIN_LIB and MODEL_LIB are the same file"
}
foreach file [list $spef $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

set threads [expr {[info exists ::env(MODEL_THREADS)] ? $::env(MODEL_THREADS) : 4}]
sta::set_thread_count $threads

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------

proc read_view {file} {
  if {![file readable $file]} {
    fail "no Liberty view $file"
  }
  read_liberty $file
}

read_view $platform_dir/lib/$cell_view.lib

if {[info exists ::env(MODEL_NETLIST)] && $::env(MODEL_NETLIST) ne ""} {
  set netlist $::env(MODEL_NETLIST)
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach macro [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} $text]] {
    read_view $sram_dir/${macro}_$sram_view.lib
  }
  unset text
  read_verilog $netlist
  link_design fanbeam
} elseif {[info exists ::env(MODEL_DATABASE)] && $::env(MODEL_DATABASE) ne ""} {
  if {[info commands read_db] eq ""} {
    fail "MODEL_DATABASE needs openroad; run sta with MODEL_NETLIST"
  }
  read_db $::env(MODEL_DATABASE)
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  foreach macro [lsort -unique $macros] {
    read_view $sram_dir/${macro}_$sram_view.lib
  }
} else {
  puts "MODEL-ERROR: neither MODEL_NETLIST nor MODEL_DATABASE is set\n$usage"
  exit 1
}

# The divider is taken from the file, as sign-off reads it. A net that the
# SPEF names and the netlist lacks only warns, so every warning stops the
# model.
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::spef] 1]
  sta::redirect_string_begin
  set status [catch {read_spef $::spef} message]
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  if {$status} {
    fail "read_spef $::spef: $message"
  }
  set count [regexp -all {(?n)^(?:Warning|Error) \d+:|\[(?:WARNING|ERROR) STA-\d+\]} $text]
  if {$count > 0} {
    fail "$::spef gave $count warnings or errors, the first: [lindex [split [string trim $text] \n] 0]"
  }
}

read_parasitics

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

# A driving cell on the inputs would be counted into every arc of the model,
# the clock ports' included, and the chip adds its own driver again.
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*set_driving_cell\M} $text]} {
  fail "$sdc sets a driving cell; remove it for the model"
}

# Sign-off's reading of the mode, which holds test_mode and scan_en at 0 in
# func and at 1 in shift. The parasitics are read first, so that the port
# delays' reference pins are chosen on extracted clock arrivals.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SDC's at_mean_arrival has already found delays with the output
# load in place, and OpenSTA keeps the reduced parasitics of that load when
# write_timing_model sets the load aside. Reading the parasitics again drops
# them, or every clock-to-output arc would count the load twice.
read_parasitics

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

# write_timing_model sets the port delays, external loads, derates and clock
# insertion delays of the constraints aside while it works. Its setup and hold
# arcs are taken from the clock port edge, without the SDC's reference pins.
file mkdir [file dirname $output]
set tool_model [file rootname $output]_tool.lib
write_timing_model -library_name $library -cell_name fanbeam $tool_model
if {![file exists $tool_model] || [file size $tool_model] == 0} {
  fail "no model written to $tool_model"
}

# ------------------------------------------------------------------------------
# Clock-to-output arcs
# ------------------------------------------------------------------------------

# The tool's clock-to-output tables carry only the latest arrival and shift
# the driver's own table along the load axis. Both bounds are measured on the
# block instead, at each load, and the min bound goes into a second Liberty
# for read_liberty -min.
source [file join [file dirname [info script]] output_arcs.tcl]

set loads {0.005 0.02 0.05 0.1 0.2}
if {[info exists ::env(MODEL_LOADS)] && $::env(MODEL_LOADS) ne ""} {
  set loads $::env(MODEL_LOADS)
}
set arcs [measure_output_arcs $loads read_parasitics]

# ------------------------------------------------------------------------------
# Input checks
# ------------------------------------------------------------------------------

# write_timing_model turns an input bounded only by a path delay exception
# into a check against the clock port, as for rst_n with its set_max_delay.
# Every setup, hold, recovery and removal arc must match a clocked check that
# the block times from the input's own delay to a register of that clock, or
# it is removed, so that the chip keeps the input's own bound. The SDC's
# delays stay, since OpenSTA can't replace a delay with a reference pin.
#
# The input's delay may refer to the other clock. In shift, clk and hclk come
# from one tester edge, and scan_in[3] starts its chain at an hclk flop with a
# delay from clk; its arcs to hclk are real checks and stay. In func every
# path between the two clocks is a path delay or false, and none counts.
set timed {}
foreach port [all_inputs -no_clocks] {
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 50 -endpoint_path_count 1] {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    if {[$end is_path_delay] || [$end is_output_delay] || $start_clock in {NULL {}} || $end_clock in {NULL {}}} {
      continue
    }
    foreach source [get_property $end_clock sources] {
      dict set timed [list [get_full_name $port] [get_full_name $source] [$end min_max]] 1
    }
  }
}

proc remove_untimed_checks {text timed} {
  set removed {}
  set position 0
  while {[regexp -indices -start $position {pin\("([^"]+)"\) \{} $text match name]} {
    set name [string range $text {*}$name]
    set open [lindex $match 1]
    set close [group_end $text $open]
    set body [string range $text $open $close]
    set position [expr {$close + 1}]
    if {![regexp {direction : input;} $body]} {
      continue
    }
    set kept {}
    set cursor 0
    while {[regexp -indices -start $cursor {\n\s*timing\(\) \{} $body group]} {
      set group_close [group_end $body [lindex $group 1]]
      set group_text [string range $body [lindex $group 0] $group_close]
      append kept [string range $body $cursor [expr {[lindex $group 0] - 1}]]
      set cursor [expr {$group_close + 1}]
      if {[regexp {timing_type : (setup|hold|recovery|removal)_\w+;} $group_text -> type]
          && [regexp {related_pin : "([^"]+)";} $group_text -> clock]} {
        set bound [expr {$type in {setup recovery} ? "max" : "min"}]
        if {![dict exists $timed [list $name $clock $bound]]} {
          regexp {timing_type : (\w+);} $group_text -> timing_type
          lappend removed "$timing_type $name to $clock"
          continue
        }
      }
      append kept $group_text
    }
    set new_body "$kept[string range $body $cursor end]"
    set text [string replace $text $open $close $new_body]
    set position [expr {$open + [string length $new_body]}]
  }
  return [list $text $removed]
}

set handle [open $tool_model]
lassign [remove_untimed_checks [read $handle] $timed] text removed
close $handle
set handle [open $tool_model w]
puts -nonewline $handle $text
close $handle
foreach arc $removed {
  puts "model $mode $corner: removed $arc, which the block does not time against that clock"
}

write_output_arcs $tool_model $output $min_output $arcs $loads
file delete $tool_model

puts [format "model %s %s: %s and %s, %d outputs, in %.1f s" $mode $corner $output $min_output \
  [dict size $arcs] [expr {([clock milliseconds] - $started) / 1000.0}]]
