# ==============================================================================
# handoff_sdc.tcl: stand-alone hand-off constraints of each mode
# ==============================================================================

set usage "usage: openroad -no_init -exit scripts/handoff_sdc.tcl, with
  HANDOFF_DATABASE    final database (build/flow/final.odb)
  HANDOFF_PARASITICS  folder of <corner>.spef (sign-off's parasitics folder)
  HANDOFF_DIR         output folder, gets fanbeam_<mode>.sdc
  HANDOFF_LIBERTY     folder of sg13g2_stdcell_<corner>.lib that sign-off reads
                      (\$FLOW_HOME/platforms/ihp-sg13g2/lib)
  PDK_ROOT            kit root with the SRAM Liberty views
and optionally HANDOFF_MODE (func or shift) to write one mode only."

foreach name {HANDOFF_DATABASE HANDOFF_PARASITICS HANDOFF_DIR HANDOFF_LIBERTY PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc: $name is not set\n$usage"
    exit 2
  }
}

set script      [file normalize [info script]]
set source_dir  [file join [file dirname [file dirname $script]] constraints]
set modes       {func shift}
set corners     {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_views  {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C}
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# ------------------------------------------------------------------------------
# One session per mode
# ------------------------------------------------------------------------------

# A second SDC in the same timer would replace port delays that have a
# reference pin, which OpenSTA does not survive, so every mode gets a session
# of its own. The two run side by side on two threads each.
if {![info exists ::env(HANDOFF_MODE)] || $::env(HANDOFF_MODE) eq ""} {
  set sessions {}
  foreach mode $modes {
    set ::env(HANDOFF_MODE) $mode
    lappend sessions $mode [open |[list [info nameofexecutable] -no_init -no_splash -threads 2 -exit $script 2>@1]]
  }
  set failed 0
  foreach {mode channel} $sessions {
    puts -nonewline [read $channel]
    if {[catch {close $channel} message]} {
      puts "handoff_sdc: the $mode session failed: $message"
      set failed 1
    }
  }
  puts [expr {$failed ? "handoff_sdc: FAIL" : "handoff_sdc: PASS, [join $modes { and }] written to $handoff_dir"}]
  exit $failed
}

set mode $::env(HANDOFF_MODE)
if {$mode ni $modes} {
  puts "handoff_sdc: unknown mode $mode\n$usage"
  exit 2
}

proc fail {message} {
  puts "handoff_sdc: $::mode: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Final layout at all three corners
# ------------------------------------------------------------------------------

read_db $::env(HANDOFF_DATABASE)

set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] eq "BLOCK"} {
    lappend macros [[$instance getMaster] getName]
  }
}

# The SRAMs' fast view is characterized at -55 C, not -40 C.
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners {*}$corners
foreach corner $corners sram_view $sram_views {
  read_liberty -corner $corner $::env(HANDOFF_LIBERTY)/sg13g2_stdcell_$corner.lib
  foreach macro [lsort -unique $macros] {
    read_liberty -corner $corner $sram_lib/${macro}_$sram_view.lib
  }
}

# Sign-off writes its SPEF with '|' as divider, while the flat instance names
# hold '/', so the reader takes the divider from each file as sign-off does.
foreach corner $corners {
  set spef [file join $::env(HANDOFF_PARASITICS) $corner.spef]
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# ------------------------------------------------------------------------------
# Sign-off's reading of the mode
# ------------------------------------------------------------------------------

set source_sdc [file join $source_dir $mode.sdc]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $source_sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  fail "reading $source_sdc: $message"
}
if {[regexp {(?n)^(Warning|Error) \d+:|\[(WARNING|ERROR) STA-\d+\]} $messages]} {
  fail "$source_sdc gave warnings"
}

# Reference pin of each clock, with its latency and the mean at each corner
set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock
  set pin $::clock_arrival::chosen($key)
  if {[dict exists $references $clock]} {
    fail "at_mean_arrival chose two pins for $clock"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set latencies [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  dict set references $clock [list [sta::get_full_name $pin] $latencies $means]
}

# ------------------------------------------------------------------------------
# Plain SDC from the source text
# ------------------------------------------------------------------------------

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc reference_pin {clock} {
  return "\[get_pins {[lindex [dict get $::references $clock] 0]}\]"
}

proc reference_words {clock {clock_width 0} {pin_width 0}} {
  return [format "-clock %-*s -reference_pin %-*s" $clock_width $clock $pin_width [reference_pin $clock]]
}

proc reference_comment {} {
  set width [tcl::mathfunc::max {*}[lmap {clock reference} $::references { string length [lindex $reference 0] }]]
  set row "#   %-6s %-${width}s %6s %6s %6s"
  set lines [list \
    "# Port delays count from the register clock pin nearest the mean clock arrival" \
    "# of each domain at every corner, found on the final layout with all three" \
    "# corners loaded. Latencies of that pin and the domain's mean, each midway" \
    "# between early and late arrival (ns):" \
    "#" \
    [format $row clock pin slow typ fast]]
  dict for {clock reference} $::references {
    lassign $reference pin latencies means
    lappend lines [format $row $clock $pin {*}[lmap corner $::corners { ns [dict get $latencies $corner] }]]
    lappend lines [format $row $clock mean {*}[lmap corner $::corners { ns [dict get $means $corner] }]]
  }
  return $lines
}

proc dedent {body} {
  set lines {}
  foreach line [split [string trim $body \n] \n] {
    regsub {^    } $line {} line
    lappend lines $line
  }
  return $lines
}

set channel [open $source_sdc]
set source_lines [split [read $channel] \n]
close $channel

set output_name fanbeam_$mode.sdc
set lines {}
set delay_clocks {}
set operating_written 0
set index 0
while {$index < [llength $source_lines]} {
  set line [lindex $source_lines $index]
  incr index

  # Banner
  if {[regexp "^# $mode.sdc: (.*)$" $line -> description]} {
    regsub {constraints} $description {hand-off constraints} description
    lappend lines "# $output_name: $description" \
      "# Generated by scripts/handoff_sdc.tcl from constraints/$mode.sdc, do not edit"
    continue
  }

  # Analysis type, which sign-off sets outside its SDC
  if {[regexp {^set_timing_derate } $line] && !$operating_written} {
    lappend lines \
      "# Sign-off times on-chip variation, to which the early and late derates below" \
      "# belong. Some timers start from a single operating condition instead." \
      "set_operating_conditions -analysis_type on_chip_variation" ""
    set operating_written 1
  }

  # Branches, taken as sign-off reads them after the clock tree is built
  if {[regexp {^if } $line]} {
    set command $line
    while {![info complete $command]} {
      append command \n [lindex $source_lines $index]
      incr index
    }
    set condition [lindex $command 1]
    if {$condition eq {[info exists ::env(SIGNOFF_MODE)]}} {
      # The comment ahead of the branch explains the flow's reading, which the
      # hand-off leaves out.
      while {[string match "#*" [lindex $lines end]]} {
        set lines [lrange $lines 0 end-1]
      }
    } elseif {$condition ne {[info exists ::clock_tree_built] && $::clock_tree_built}} {
      fail "no rule for the branch on $condition"
    }
    lappend lines {*}[dedent [lindex $command 2]]
    continue
  }

  # Clock arrival procedures and their results, written out as the words they stand for
  if {[regexp {^source } $line]} {
    while {[string match "#*" [lindex $lines end]]} {
      set lines [lrange $lines 0 end-1]
    }
    lappend lines {*}[reference_comment]
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    if {![dict exists $references $clock]} {
      fail "no reference pin for $clock"
    }
    dict set delay_clocks $variable $clock
    continue
  }

  lappend lines $line
}

# Port delays, with the columns kept aligned where a group names both clocks
set clock_width 0
set pin_width 0
dict for {variable clock} $delay_clocks {
  set clock_width [expr {max($clock_width, [string length $clock])}]
  set pin_width [expr {max($pin_width, [string length [reference_pin $clock]])}]
}
set paragraphs {}
foreach paragraph [split [string map [list \n\n \x01] [join $lines \n]] \x01] {
  set aligned [expr {[llength [lsort -unique [regexp -all -inline {\{\*\}\$\w+} $paragraph]]] > 1}]
  dict for {variable clock} $delay_clocks {
    set words [expr {$aligned ? [reference_words $clock $clock_width $pin_width] : [reference_words $clock]}]
    regsub -all "\\{\\*\\}\\\$$variable\\M\\s+" $paragraph [string map {\\ \\\\ & \\&} "$words "] paragraph
  }
  lappend paragraphs $paragraph
}
set text [string trimright [join $paragraphs \n\n] \n]\n

# Anything left that only the flow's reading understands stops the run.
foreach pattern {{\{\*\}} {(?n)^\s*source\M} {::env} {info exists} {(?n)^\s*proc\M}
                 {(?n)^\s*if\M} {at_mean_arrival} {clock_tree_built}} {
  if {[regexp -- $pattern $text found]} {
    fail "generated text still holds '$found'"
  }
}
dict for {variable clock} $delay_clocks {
  if {[regexp "\\\$$variable\\M" $text]} {
    fail "generated text still uses \$$variable"
  }
}

set output [file join $handoff_dir $output_name]
set channel [open $output.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $output.tmp $output
puts "handoff_sdc: $mode: wrote $output"
dict for {clock reference} $references {
  puts "handoff_sdc: $mode: $clock reference [lindex $reference 0]"
}
