# ==============================================================================
# func.sdc: functional mode constraints of fanbeam
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period  8.333 [get_ports clk]
create_clock -name hclk -period 13.333 [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.40 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# The flow reads this file too, without SIGNOFF_MODE. It then leaves test_mode
# and scan_en free, so that placement and repair also time the shift paths at
# the core period and fix their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional operation holds both test pins low: scan flops take D, the
    # reset synchronizer is in use and the clock gates follow their enables.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
    # The flow's own reading: the test pins are static in operation. scan_en
    # is timed at the 50 ns shift period in the shift mode, and test_mode is
    # set before a test and held by case analysis in both modes, so only their
    # hold is repaired here, and the repair spends no buffers on their setup
    # at the core period.
    set_false_path -setup -from [get_ports {test_mode scan_en}]
}

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load         0.020                         [all_outputs]

# Port delays count from the mean register clock arrival of each domain, which
# is the bare clock before the tree and a reference pin once it is built.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ------------------------------------------------------------------------------
# West: projection input and window request (clk)
# ------------------------------------------------------------------------------

set west_inputs  [get_ports {proj_valid proj_sample[*] proj_channel[*] proj_view[*] win_ready}]
set west_outputs [get_ports {proj_ready win_valid win_view[*] win_first[*] win_count[*]}]

set_input_delay  {*}$core -max 3.3 $west_inputs
set_input_delay  {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 3.3 $west_outputs
set_output_delay {*}$core -min 0.0 $west_outputs

# ------------------------------------------------------------------------------
# East: result records (clk)
# ------------------------------------------------------------------------------

set east_inputs  [get_ports {res_ready}]
set east_outputs [get_ports {res_valid res_data[*]}]

set_input_delay  {*}$core -max 4.5 $east_inputs
set_input_delay  {*}$core -min 0.0 $east_inputs
set_output_delay {*}$core -max 4.5 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# ------------------------------------------------------------------------------
# North: AHB-Lite slave and fabric reset (hclk)
# ------------------------------------------------------------------------------

set north_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                              ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set north_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$fabric -max 6.0 $north_inputs
set_input_delay  {*}$fabric -min 0.0 $north_inputs
set_output_delay {*}$fabric -max 6.0 $north_outputs
set_output_delay {*}$fabric -min 0.0 $north_outputs

# ------------------------------------------------------------------------------
# South: core reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the core reset
# synchronizer. One core period bounds its paths, so that an assertion reaches
# every register it clears within a cycle.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]

# A hold check on rst_n has no clock edge to refer to. The synchronizer keeps
# its release away from the registers it clears.
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# South: scan and test pins (clk and hclk)
# ------------------------------------------------------------------------------

# These ports carry nothing in functional operation. Their 2.0 ns outside
# leaves most of the period for the scan enable and test mode trees, which
# reach every register. A chain can start or end in either domain, so each
# port is timed against both clocks.
set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core   -max 2.0            $test_inputs
set_input_delay  {*}$core   -min 0.0            $test_inputs
set_input_delay  {*}$fabric -max 2.0 -add_delay $test_inputs
set_input_delay  {*}$fabric -min 0.0 -add_delay $test_inputs
set_output_delay {*}$core   -max 2.0            $scan_outputs
set_output_delay {*}$core   -min 0.0            $scan_outputs
set_output_delay {*}$fabric -max 2.0 -add_delay $scan_outputs
set_output_delay {*}$fabric -min 0.0 -add_delay $scan_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------------------

# Only the register bridge crosses: held registers whose capture is enabled by a
# request or acknowledge through a two-flop synchronizer. One core period, less
# than the two destination cycles of that synchronizer, lets the held data
# settle before it is sampled.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks hclk] -to [get_clocks clk]

# The acknowledge and the read data return to the fabric in the same way. One
# core period is less than two hclk cycles of the synchronizer there too.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks hclk]

# The clocks have no fixed phase, so a hold check between them has no meaning.
# The synchronizers and held data make the capture safe at any phase.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# No hold check from clk to hclk either: the acknowledge is synchronized and
# the read data stays held while the fabric samples it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
