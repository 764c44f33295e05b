# ==============================================================================
# shift.sdc: scan shift mode constraints of fanbeam
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives clk and hclk from one 20 MHz edge, so the two are timed as
# related clocks in this mode. The lockup latch behind the hclk flops of their
# chain takes up the difference between the two trees.
create_clock -name clk  -period 50.0 [get_ports clk]
create_clock -name hclk -period 50.0 [get_ports hclk]

set_clock_uncertainty -setup 1.50 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# test_mode is set before the test starts and held through it, so the reset
# synchronizers stay bypassed to rst_n. scan_en is timed instead, on its paths
# to every SCE pin and clock-gate enable.
set_case_analysis 1 [get_ports test_mode]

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
# Functional ports
# ------------------------------------------------------------------------------

# The functional ports keep their budgets, which the 50 ns cycle meets with
# room to spare.
set west_inputs   [get_ports {proj_valid proj_sample[*] proj_channel[*] proj_view[*] win_ready}]
set west_outputs  [get_ports {proj_ready win_valid win_view[*] win_first[*] win_count[*]}]
set east_inputs   [get_ports {res_ready}]
set east_outputs  [get_ports {res_valid res_data[*]}]
set north_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                              ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set north_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$core   -max 3.3 $west_inputs
set_input_delay  {*}$core   -min 0.0 $west_inputs
set_output_delay {*}$core   -max 3.3 $west_outputs
set_output_delay {*}$core   -min 0.0 $west_outputs
set_input_delay  {*}$core   -max 4.5 $east_inputs
set_input_delay  {*}$core   -min 0.0 $east_inputs
set_output_delay {*}$core   -max 4.5 $east_outputs
set_output_delay {*}$core   -min 0.0 $east_outputs
set_input_delay  {*}$fabric -max 6.0 $north_inputs
set_input_delay  {*}$fabric -min 0.0 $north_inputs
set_output_delay {*}$fabric -max 6.0 $north_outputs
set_output_delay {*}$fabric -min 0.0 $north_outputs

# ------------------------------------------------------------------------------
# South: core reset
# ------------------------------------------------------------------------------

# In test mode rst_n reaches every register directly, asserted and released by
# the tester outside the shift cycles. The functional bound of 8.0 ns stays, so
# that an assertion clears every register within one core period.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]

# A hold check on rst_n has no clock edge to refer to. The tester keeps its
# release several cycles away from any shift clock.
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# South: scan chains (tester clock)
# ------------------------------------------------------------------------------

# The tester and the chip's scan routing take 10 ns of the 50 ns cycle on each
# side. About 40 ns then remain between a pin and the flop at its chain's end.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core -max 10.0 $scan_inputs
set_input_delay  {*}$core -min  0.0 $scan_inputs
set_output_delay {*}$core -max 10.0 $scan_outputs
set_output_delay {*}$core -min  0.0 $scan_outputs

# scan_en has the same tester budget and, like the scan inputs, counts from
# the clk registers. The hclk flops and gates that it also reaches are timed
# from there across the two related clocks. Timed from the hclk registers as
# well, it would meet clk flops about 0.5 ns before their clock arrives.
set scan_enable [get_ports scan_en]

set_input_delay  {*}$core -max 10.0 $scan_enable
set_input_delay  {*}$core -min  0.0 $scan_enable

# ------------------------------------------------------------------------------
# Functional data between clk and hclk
# ------------------------------------------------------------------------------

set core_data_pins   [get_pins -of_objects [all_registers -clock clk  -edge_triggered] -filter "lib_pin_name == D"]
set fabric_data_pins [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter "lib_pin_name == D"]

# The kit's scan flops check hold on D whatever SCE is, but in shift every flop
# takes SCD. The bridge's paths from hclk to the D pins of clk flops carry
# nothing here, and the two trees are not balanced against each other.
set_false_path -hold -from [get_clocks hclk] -to $core_data_pins

# Likewise the paths from clk to the D pins of hclk flops, which carry nothing
# while SCE is high.
set_false_path -hold -from [get_clocks clk] -to $fabric_data_pins
