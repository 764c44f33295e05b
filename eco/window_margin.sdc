# ==============================================================================
# window_margin.sdc: window handshake margin of release 1.1
# ==============================================================================

# The ECO's own target keeps 1.0 ns of setup slack at win_ready beyond the
# acquisition buffer's 3.3 ns budget, so the port is timed here as if the
# buffer took 4.3 ns. The hand-off constraints keep the 3.3 ns budget.
set_input_delay {*}$core -max 4.3 [get_ports win_ready]
