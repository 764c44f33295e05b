# ==============================================================================
# handoff.tcl: abstract, netlist and GDS of the final layout
# ==============================================================================

set flow_dir    $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $flow_dir/final.odb

# Every occupied layer from Metal1 to TopMetal1 becomes one obstruction over
# the whole block, so the chip routes nothing through it but TopMetal2.
write_abstract_lef -bloat_occupied_layers $handoff_dir/fanbeam.lef

file copy -force $flow_dir/final.v $handoff_dir/fanbeam.v
file copy -force $flow_dir/final.gds $handoff_dir/fanbeam.gds
