# ==============================================================================
# margins.sdc: window-port margins that the 2.0 flow times
# ==============================================================================

# The flow reads these at both of its corners. Sign-off sets win_valid's
# 6.3 ns at the slow corner alone, so the flow is stricter at the fast one.
set_input_delay  {*}$core -max 4.3 [get_ports win_ready]
set_output_delay {*}$core -max 6.3 [get_ports win_valid]
