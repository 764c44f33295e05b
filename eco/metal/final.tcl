# ==============================================================================
# final.tcl: final database, stream-out and timing of the metal ECO
# ==============================================================================

source flow/common.tcl
source flow/spef.tcl

set ::clock_tree_built 1
load_stage m2_route.odb

set report $flow_dir/reports/m3_final.rpt
set start  [clock seconds]

check_placement -verbose
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ==============================================================================
# Database and DEF
# ==============================================================================

# The rerouted nets are long, and no diode can be added
tee -variable antenna_log {check_antennas -report_file $flow_dir/reports/m3_final_antennas.log}
if {![regexp {Found ([0-9]+) net violations} $antenna_log -> antenna_nets]} {
  fail "check_antennas printed no count"
}

# Both are written before extraction, which drops the router's patches
write_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# ==============================================================================
# Stream-out
# ==============================================================================

# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written for build/flow. From any other folder the GDS loses its vias with
# only a warning.
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach macro [sram_masters] {
  lappend lef_files $sram_dir/lef/$macro.lef
  lappend gds_files $sram_dir/gds/$macro.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $flow_dir/final.lyt \
  --lef-files {*}$lef_files --reference-dir $flow_dir \
  --map-files $platform_dir/sg13g2.map >@ stdout

# Some bit-cell leaves inside the SRAMs' GDS are empty
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=fanbeam -rd in_def=$flow_dir/final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$flow_dir/final.gds \
  -rd tech_file=$flow_dir/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Via cells placed in the top cell, and every shape on TopVia2 and TopMetal2
set counts [exec $::env(PYTHON_EXE) -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
vias = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))
upper = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer in (133, 134):
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            upper += 1
            shapes.next()
print(vias, upper)
} $flow_dir/final.gds]
lassign $counts via_cells topmetal2_shapes

# ==============================================================================
# Extracted timing
# ==============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
write_corner_spefs $flow_dir/final
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final_$corner.spef
}
set_propagated_clock [all_clocks]

set rpt [open $report w]
puts $rpt "== Stream-out\n"
puts $rpt [format "%-28s %10d" "via cells in top" $via_cells]
puts $rpt [format "%-28s %10d" "TopVia2 and TopMetal2" $topmetal2_shapes]
puts $rpt [format "%-28s %10d" "antenna nets" $antenna_nets]
puts $rpt "\n== Timing, propagated clocks, extracted parasitics\n"
puts $rpt [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $rpt [format "%-8s %10.3f %12.3f %10.3f %12.3f" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
puts $rpt ""
puts $rpt [format "%-28s %10d s" "stage run time" [expr {[clock seconds] - $start}]]
close $rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3 >> $report
foreach port {win_valid win_ready} {
  report_checks -path_delay max -scenes slow -through [get_ports $port] -fields {slew capacitance fanout} -digits 3 >> $report
}

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_dir/reports/m3_final.png
puts [exec cat $report]

if {$antenna_nets > 0} {
  fail "$antenna_nets nets break an antenna rule"
}
if {$topmetal2_shapes > 0} {
  fail "final.gds holds $topmetal2_shapes shapes on TopVia2 or TopMetal2"
}
