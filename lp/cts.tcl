# ==============================================================================
# cts.tcl: clock trees of 2.0, with sg13g2_buf_4 leaves
# ==============================================================================

# The tree builder of 1.0 sets its leaf buffer itself. A write trace holds
# the variable at sg13g2_buf_4 whatever that script assigns, so that 1.0's
# script serves unchanged. At the tree stage the smaller leaves took the
# clock power from 13.06 to 9.72 mW for 0.08 ns more insertion (specification,
# section 12.2).
set lp_leaf_buffer sg13g2_buf_4
trace add variable ::leaf_buffer write {apply {{args} {set ::leaf_buffer $::lp_leaf_buffer}}}

source flow/cts.tcl
