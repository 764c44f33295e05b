# ==============================================================================
# balance.tcl: clock balance and spare-cell groups of 2.0
# ==============================================================================

source flow/grt_balance.tcl

# Spare groups of release 1.1's kinds and density, on the sites left free
# after the tree, so that global routing sees their tie nets.
source eco/spares.tcl

write_stage 7_balance
