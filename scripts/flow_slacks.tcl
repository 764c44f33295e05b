# ==============================================================================
# flow_slacks.tcl: endpoint slacks as the ECO rounds see them
# ==============================================================================

# Loads the final database the way an ECO round loads its input: both corners
# in one session, the flow's reading of the constraints, then the corner
# SPEFs of the final extraction. Writes one line per endpoint and check.

source flow/common.tcl

foreach name {SLACKS_DATABASE SLACKS_SPEF_BASE SLACKS_OUT} {
  if {![info exists ::env($name)]} {
    fail "usage: SLACKS_DATABASE=final.odb SLACKS_SPEF_BASE=dir/final SLACKS_OUT=file.tsv openroad scripts/flow_slacks.tcl"
  }
}

set ::clock_tree_built 1
set flow_dir [file dirname $::env(SLACKS_DATABASE)]
load_stage [file tail $::env(SLACKS_DATABASE)]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLACKS_SPEF_BASE)_$corner.spef
}
set_propagated_clock [all_clocks]

# Endpoints by corner and check
set out [open $::env(SLACKS_OUT) w]
set count 0
foreach corner {slow fast} {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    puts $out [format "worst\t%s\t%s\t%.6f" $corner $side [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
    foreach end [sta::find_timing_paths -path_delay $side -scenes [list $scene] -group_path_count 10000000] {
      puts $out [format "slack\t%s\t%s\t%s\t%.6f\t%s\t%s" $corner $side [$end check_role] \
        [expr {1e9 * [$end slack]}] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
      incr count
    }
  }
}
close $out
if {$count == 0} {
  fail "no endpoint written"
}
puts "endpoints written: $count"
