# ==============================================================================
# cts.tcl: clock trees of 2.0, with sg13g2_buf_4 leaves
# ==============================================================================

# The tree builder of 1.0 sets its leaf buffer itself. A write trace holds
# the variable at sg13g2_buf_4 whatever that script assigns, so that 1.0's
# script serves unchanged. At the tree stage the smaller leaves took the
# clock power from 13.06 to 9.72 mW for 0.08 ns more insertion
# (specification, section 12.2).
set lp_leaf_buffer sg13g2_buf_4
trace add variable ::leaf_buffer write {apply {{args} {set ::leaf_buffer $::lp_leaf_buffer}}}

source flow/cts.tcl

# ==============================================================================
# Rebuffer chains
# ==============================================================================

# The tree stage's setup repair strings chains of up to 46 rebuffer cells
# through the prefix adders of the dividers and lanes, and then reads -1.03
# ns on them. The chains are removed and the paths repaired by sizing only,
# which gave -0.10 ns, and hold is repaired again after it.
# The cells go to remove_buffers as objects, since the lanes' escaped names
# are not found by name, and never as an empty list, which would strip
# every buffer, the tree's too.
set rebuffers [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_buf_*" *rebuffer*]
if {[llength $rebuffers] > 0} {
  remove_buffers {*}$rebuffers
}
if {[llength [get_cells -quiet -hierarchical *rebuffer*]] > 0} {
  fail "rebuffer cells left after their removal"
}
estimate_parasitics -placement
repair_timing -setup -skip_buffering -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set rpt [open $flow_dir/reports/6_cts.rpt a]
puts $rpt "\n== Rebuffer chains removed, repair by sizing\n"
puts $rpt [format "%-28s %8d" "rebuffer cells removed" [llength $rebuffers]]
puts $rpt [format "%-8s %10s %12s %10s" corner "setup WNS" "setup TNS" "hold WNS"]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $rpt [format "%-8s %10.3f %12.3f %10.3f" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
close $rpt

write_stage 6_cts
