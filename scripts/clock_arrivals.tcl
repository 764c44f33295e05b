# ==============================================================================
# clock_arrivals.tcl: clock insertion of each domain at each corner
# ==============================================================================

set usage "usage: openroad -no_init -exit scripts/clock_arrivals.tcl, with
  CLOCK_DATABASE    final database (build/flow/final.odb)
  CLOCK_PARASITICS  folder of <corner>.spef (sign-off's parasitics folder)
  CLOCK_LIBERTY     folder of sg13g2_stdcell_<corner>.lib that sign-off reads
                    (\$FLOW_HOME/platforms/ihp-sg13g2/lib)
  PDK_ROOT          kit root with the SRAM Liberty views
and optionally CLOCK_CORNER to measure one corner only and CLOCK_REPORT
(sign-off's report.json) to set the means beside sign-off's."

foreach name {CLOCK_DATABASE CLOCK_PARASITICS CLOCK_LIBERTY PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_arrivals: $name is not set\n$usage"
    exit 2
  }
}

set script     [file normalize [info script]]
set func_sdc   [file join [file dirname [file dirname $script]] constraints func.sdc]
set sram_views {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}

# ------------------------------------------------------------------------------
# One session per corner
# ------------------------------------------------------------------------------

# With several corners loaded, each corner's clock arrivals come from a
# search shared with the others, so every corner is measured on its own.
if {![info exists ::env(CLOCK_CORNER)] || $::env(CLOCK_CORNER) eq ""} {
  set sessions {}
  foreach corner [dict keys $sram_views] {
    set ::env(CLOCK_CORNER) $corner
    lappend sessions $corner [open |[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit $script 2>@1]]
  }
  set failed 0
  foreach {corner channel} $sessions {
    puts -nonewline [read $channel]
    if {[catch {close $channel} message]} {
      puts "clock_arrivals: the $corner session failed: $message"
      set failed 1
    }
  }
  exit $failed
}

set corner $::env(CLOCK_CORNER)
if {![dict exists $sram_views $corner]} {
  puts "clock_arrivals: unknown corner $corner\n$usage"
  exit 2
}

proc fail {message} {
  puts "clock_arrivals: $::corner: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Final layout and sign-off's functional constraints
# ------------------------------------------------------------------------------

read_db $::env(CLOCK_DATABASE)
read_liberty $::env(CLOCK_LIBERTY)/sg13g2_stdcell_$corner.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros [[$instance getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $sram_lib/${macro}_[dict get $sram_views $corner].lib
}

# The flat instance names hold '/', which sign-off's SPEF keeps apart from its
# '|' divider.
set spef [file join $::env(CLOCK_PARASITICS) $corner.spef]
if {![file exists $spef]} {
  fail "no parasitics $spef"
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $func_sdc} message]} {
  fail "reading $func_sdc: $message"
}
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Latency of each register clock pin
# ------------------------------------------------------------------------------

# Edge of the clock pin that launches or latches, empty for a clock gate
proc active_edge {pin} {
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL"} {
    return ""
  }
  set port [$pin port_name]
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"} && [[$arcs from] bus_name] eq $port} {
      return [[lindex [$arcs timing_arcs] 0] from_edge_name]
    }
  }
  return ""
}

# {clock {early late}} at the active edge, in seconds from the clock's edge
proc latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $clock]} {
        dict set found $clock [list {} {}]
      }
      set times [dict get $found $clock]
      set known [lindex $times $index]
      lset times $index [expr {$known eq "" ? $time : ($side eq "min" ? min($known, $time) : max($known, $time))}]
      dict set found $clock $times
    }
    $paths finish
  }
  return $found
}

# {clock {pin {early late}}}, clock gates and unclocked pins left out
set sinks {}
set macro_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set macro_pins $pin 1
  }
  dict for {clock times} [latency $pin $edge] {
    if {"" ni $times} {
      dict set sinks $clock $pin $times
    }
  }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Inputs held by case analysis (test_mode and scan_en in operation) and the
# clock ports reach no register through data logic, so they are left out.
set inputs {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[sta::pin_direction $port] eq "input" && ![sta::is_clock_src $port]
      && [sta::pin_sim_logic_value $port] ni {0 1}} {
    lappend inputs $port
  }
}
$ports finish

set port_instances {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_instances [$pin instance] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_instances [$pin instance] 1
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# Midpoint of early and late, which is what sign-off averages
proc summary {entries} {
  set middles [lmap {pin times} $entries { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
  set lates [lmap {pin times} $entries { lindex $times 1 }]
  if {![llength $middles]} {
    return [list 0 - - - - ""]
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  return [list [llength $middles] [ns [tcl::mathfunc::min {*}$middles]] [ns $mean] \
    [ns [tcl::mathfunc::max {*}$middles]] [ns [tcl::mathfunc::max {*}$lates]] $mean]
}

set row "%-6s %-16s %6s %8s %8s %8s %9s"
puts "\nclock insertion at $corner, func mode (ns, midpoint of early and late)"
puts [format $row clock sinks count min mean max "late max"]
set flop_means {}
foreach clock [lsort [dict keys $sinks]] {
  set groups {flops {} SRAMs {} "port flops" {} "port SRAMs" {}}
  dict for {pin times} [dict get $sinks $clock] {
    set kind [expr {[dict exists $macro_pins $pin] ? "SRAMs" : "flops"}]
    dict lappend groups $kind $pin $times
    if {[dict exists $port_instances [$pin instance]]} {
      dict lappend groups "port $kind" $pin $times
    }
  }
  dict set groups "all sinks" [concat [dict get $groups flops] [dict get $groups SRAMs]]
  foreach group {flops SRAMs "all sinks" "port flops" "port SRAMs"} {
    set values [summary [dict get $groups $group]]
    puts [format $row $clock $group {*}[lrange $values 0 4]]
    if {$group eq "flops"} {
      dict set flop_means $clock [lindex $values 5]
    }
  }
}

# Sign-off averages the same midpoints over the flops, the SRAMs being macros.
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  set channel [open $::env(CLOCK_REPORT)]
  set report [read $channel]
  close $channel
  dict for {clock mean} $flop_means {
    set key clock_arrival_${clock}_func_${corner}_ns
    if {![regexp "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $report -> signoff]} {
      fail "report.json holds no $key"
    }
    puts [format "%-6s flop mean %.6f ns, sign-off %.6f ns, difference %+.6f ns" \
      $clock [expr {$mean * 1e9}] $signoff [expr {$mean * 1e9 - $signoff}]]
  }
}
