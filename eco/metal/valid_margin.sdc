# ==============================================================================
# valid_margin.sdc: win_valid margin of release 1.2
# ==============================================================================

# Release 1.2 keeps 3.0 ns of setup slack at win_valid on its 3.3 ns budget at
# the slow corner, so the port is timed there as if the acquisition buffer
# took 6.3 ns. Only the slow corner's session reads the margin. A port entry
# in the sign-off configuration would bind at the fast corner too, where the
# worst setup slack would then part from the hand-off constraints', which
# keep the 3.3 ns budget at every corner.
if {![info exists ::env(SIGNOFF_CORNER)]} {
    error "valid_margin.sdc is read only by sign-off, which names the corner"
}
if {$::env(SIGNOFF_CORNER) eq "slow_1p08V_125C"} {
    set_output_delay {*}$core -max 6.3 [get_ports win_valid]
}
