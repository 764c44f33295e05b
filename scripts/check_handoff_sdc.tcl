# ==============================================================================
# check_handoff_sdc.tcl: hand-off constraints against sign-off at one corner
# ==============================================================================

set usage "usage: sta -no_init -exit scripts/check_handoff_sdc.tcl, with
  CHECK_MODE      func or shift
  CHECK_CORNER    slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
  CHECK_SDC       hand-off SDC of the mode
  CHECK_NETLIST   hand-off netlist (build/flow/final.v)
  CHECK_SIGNOFF   sign-off folder with report.json and parasitics/<corner>.spef
  CHECK_LIBERTY   folder of sg13g2_stdcell_<corner>.lib that sign-off reads
                  (\$FLOW_HOME/platforms/ihp-sg13g2/lib)
  PDK_ROOT        kit root with the SRAM Liberty views
in the environment. scripts/check_handoff_sdc.py runs every mode and corner."

foreach name {CHECK_MODE CHECK_CORNER CHECK_SDC CHECK_NETLIST CHECK_SIGNOFF CHECK_LIBERTY PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_handoff_sdc: $name is not set\n$usage"
    exit 2
  }
}

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label  "$mode $corner"
set sram_views {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
if {$mode ni {func shift} || ![dict exists $sram_views $corner]} {
  puts "check_handoff_sdc: unknown mode or corner '$label'\n$usage"
  exit 2
}

proc fail {message} {
  puts "check_handoff_sdc: $::label: $message"
  puts "FAIL  check_handoff_sdc $::label"
  exit 1
}

# OpenSTA only warns for an object that matches nothing ("Warning 366: ...,
# port 'x' not found", 363 for pins, 351 for clocks), so any warning fails.
proc message_lines {text} {
  regexp -all -inline {(?n)^(?:Warning|Error) \d+:.*$|^\[(?:WARNING|ERROR) STA-\d+\].*$} $text
}

# The step's output, of which at most 20 messages are shown
proc quietly {step script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  set shown 0
  foreach line [split [string trimright $text \n] \n] {
    if {[llength [message_lines $line]] && [incr shown] > 20} {
      continue
    }
    puts $line
  }
  if {$shown > 20} {
    puts "check_handoff_sdc: $::label: [expr {$shown - 20}] more messages from $step"
  }
  if {$status} {
    fail "$step: $message"
  }
  return $text
}

proc read_step {step script} {
  set messages [message_lines [quietly $step $script]]
  if {[llength $messages]} {
    fail "$step gave [llength $messages] warnings or errors"
  }
}

proc figure {name} {
  if {![regexp "\"$name\"\\s*:\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)\\s*\[,\}\]" $::report -> value]} {
    fail "report.json holds no $name"
  }
  return $value
}

# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

set report_file [file join $::env(CHECK_SIGNOFF) report.json]
if {![file exists $report_file]} {
  fail "no $report_file"
}
set channel [open $report_file]
set report [read $channel]
close $channel

set signoff_setup [figure setup_slack_${mode}_${corner}_ns]
set signoff_hold  [figure hold_slack_${mode}_${corner}_ns]
set tolerance     [expr {0.02 * [figure period_clk_ns]}]

# ------------------------------------------------------------------------------
# Hand-off views at the corner
# ------------------------------------------------------------------------------

foreach file [list $::env(CHECK_SDC) $::env(CHECK_NETLIST)] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
set spef [file join $::env(CHECK_SIGNOFF) parasitics $corner.spef]
if {![file exists $spef]} {
  fail "no $spef"
}

set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [exec grep -o {RM_IHPSG13_[A-Za-z0-9_]*} $::env(CHECK_NETLIST)]]]

read_step "cell Liberty" { read_liberty $::env(CHECK_LIBERTY)/sg13g2_stdcell_$corner.lib }
foreach macro $macros {
  read_step "$macro Liberty" [list read_liberty $sram_lib/${macro}_[dict get $sram_views $corner].lib]
}
read_step "netlist" { read_verilog $::env(CHECK_NETLIST) }
read_step "link" { link_design fanbeam }

# The SPEF's divider is '|', so the reader escapes each '/' of a flat name
# just as the netlist reader does.
read_step "parasitics" [list read_spef $spef]

read_step "constraints" { read_sdc $::env(CHECK_SDC) }
puts "check_handoff_sdc: $label: read without warnings"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Sign-off warns STA-1010 (no common period of clk and hclk) because its
# at_mean_arrival asks for arrivals while the SDC is read, before the crossings have
# their set_max_delay. The cycle pairing then found stays cached and is
# reported at every later path search. The hand-off SDC asks for nothing while
# it is read, so here that warning fails the check like any other.
set text [quietly "timing" {
  set ::handoff_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set ::handoff_hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
  report_checks -path_delay max -format end -digits 4
  report_checks -path_delay min -format end -digits 4
}]
set messages [message_lines $text]
if {[llength $messages]} {
  fail "[llength $messages] warnings while timing"
}

# ------------------------------------------------------------------------------
# Comparison with sign-off
# ------------------------------------------------------------------------------

set setup_difference [expr {$handoff_setup - $signoff_setup}]
set hold_difference  [expr {$handoff_hold - $signoff_hold}]
set passed [expr {abs($setup_difference) <= $tolerance && abs($hold_difference) <= $tolerance}]
puts [format "row %s %s %.4f %.4f %+.4f %.4f %.4f %+.4f %.4f %s" $mode $corner \
  $handoff_setup $signoff_setup $setup_difference $handoff_hold $signoff_hold $hold_difference \
  $tolerance [expr {$passed ? "PASS" : "FAIL"}]]
if {!$passed} {
  fail [format "slack differs from sign-off by more than %.4f ns" $tolerance]
}
puts "PASS  check_handoff_sdc $label"
