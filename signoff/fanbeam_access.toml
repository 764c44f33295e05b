# ==============================================================================
# fanbeam_access.toml: sign-off configuration of the release 1.5 metal ECO
# ==============================================================================

include  = "signoff/fanbeam.limits.toml"
name     = "fanbeam_access"
design   = "eco/access/design.json"
patience = 4

# The metal ECO's layout by default
[vars]
layout = "build/access/flow/final"

# 1.4's reference netlist with control_regs from the synthesis of 1.5's RTL,
# the module that the patch changes (eco/metal/reference.py gives the reason)
[files]
synth = "build/access/flow/reference.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The installed kit's standard-cell views, from which the flow, the cell list
# and the timing models are built
[[corner]]
name = "slow_1p08V_125C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "eco/window_margin.sdc", "eco/metal/valid_margin.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The channel table's model fails a run when an enable changes other than at
# a rising edge of its clock, which the kit's model does not check
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "eco/reset/channel_table.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ------------------------------------------------------------------------------
# Ports outside the interface budgets
# ------------------------------------------------------------------------------

# window handshake, 1.0 ns inside the acquisition buffer's budget
[[timing.port]]
name      = "win_ready"
modes     = ["func"]
input_ns  = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

# resets, test pins and clock drivers in the functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# every port while shifting
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# core reset, functional mode
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage core reset synchronizer on clk"

# core reset, scan shift
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so rst_n reaches every clk register directly. The tester holds it high while it shifts."

# transfer request, fabric to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request", "u_reg_bridge.fabric_running"]
reason = "four-phase request and the fabric's reset state, each through a two-stage synchronizer on clk"

# acknowledge, core to fabric
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.acknowledge", "u_reg_bridge.drained", "u_reg_bridge.core_up"]
reason = "four-phase acknowledge, the core's drained state and its reset state, each through a two-stage synchronizer on hclk"

# held transfer, fabric to core
[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.held_write", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata"]
reason = "held in hclk registers while the request is up, and loaded by clk registers only on the synchronized request"

# held response, core to fabric
[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.response_error", "u_reg_bridge.response_rdata"]
reason = "held in clk registers while the acknowledge is up, and loaded by hclk registers only on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# scan lockup latch
[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "sg13g2_dllrq_1 lockup latch between the hclk and clk flops of one scan chain, which only drives a scan input"

# AHB controls that the slave ignores
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave decodes every beat alone and ignores protection, and it treats NONSEQ and SEQ alike, so only ahb_htrans[1] is read"

# reserved record bit
[[allow]]
what   = "constant_output"
names  = ["res_data[48]"]
reason = "reserved bit of the result record, always 0"

# ------------------------------------------------------------------------------
# Registers that synthesis reshapes
# ------------------------------------------------------------------------------

# Synthesis infers these arrays as memories and merges their write ports into
# wider words, so their flops carry the names of other elements. What they feed
# is then compared over the random runs.
[[retimed]]
registers = ["u_ramp_filter.pre_sum_q", "u_ramp_filter.low_product_q", "u_ramp_filter.high_product_q"]
reason    = "synthesis maps the filter's pre-add and product arrays as memories of merged words, which renames their bits"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# sustained workload at the functional clocks
[power]
workload = "test=workload"
mode     = "func"

# The chip's grid joins each TopMetal1 strap only at the block's north and
# south edges, so the drop along the straps is the block's own. The points
# follow the strap pitch and offset of the power grid script.
sources.VDD = [
    ["TopMetal1",   34.26,   16.90], ["TopMetal1",   34.26, 1631.18],
    ["TopMetal1",  109.86,   16.90], ["TopMetal1",  109.86, 1631.18],
    ["TopMetal1",  185.46,   16.90], ["TopMetal1",  185.46, 1631.18],
    ["TopMetal1",  261.06,   16.90], ["TopMetal1",  261.06, 1631.18],
    ["TopMetal1",  336.66,   16.90], ["TopMetal1",  336.66, 1631.18],
    ["TopMetal1",  412.26,   16.90], ["TopMetal1",  412.26, 1631.18],
    ["TopMetal1",  487.86,   16.90], ["TopMetal1",  487.86, 1631.18],
    ["TopMetal1",  563.46,   16.90], ["TopMetal1",  563.46, 1631.18],
    ["TopMetal1",  639.06,   16.90], ["TopMetal1",  639.06, 1631.18],
    ["TopMetal1",  714.66,   16.90], ["TopMetal1",  714.66, 1631.18],
    ["TopMetal1",  790.26,   16.90], ["TopMetal1",  790.26, 1631.18],
    ["TopMetal1",  865.86,   16.90], ["TopMetal1",  865.86, 1631.18],
    ["TopMetal1",  941.46,   16.90], ["TopMetal1",  941.46, 1631.18],
    ["TopMetal1", 1017.06,   16.90], ["TopMetal1", 1017.06, 1631.18],
    ["TopMetal1", 1092.66,   16.90], ["TopMetal1", 1092.66, 1631.18],
    ["TopMetal1", 1168.26,   16.90], ["TopMetal1", 1168.26, 1631.18],
    ["TopMetal1", 1243.86,   16.90], ["TopMetal1", 1243.86, 1631.18],
    ["TopMetal1", 1319.46,   16.90], ["TopMetal1", 1319.46, 1631.18],
    ["TopMetal1", 1395.06,   16.90], ["TopMetal1", 1395.06, 1631.18],
    ["TopMetal1", 1470.66,   16.90], ["TopMetal1", 1470.66, 1631.18],
    ["TopMetal1", 1546.26,   16.90], ["TopMetal1", 1546.26, 1631.18],
    ["TopMetal1", 1621.86,   16.90], ["TopMetal1", 1621.86, 1631.18],
    ["TopMetal1", 1697.46,   16.90], ["TopMetal1", 1697.46, 1631.18],
    ["TopMetal1", 1773.06,   16.90], ["TopMetal1", 1773.06, 1631.18],
    ["TopMetal1", 1848.66,   16.90], ["TopMetal1", 1848.66, 1631.18],
    ["TopMetal1", 1924.26,   16.90], ["TopMetal1", 1924.26, 1631.18],
    ["TopMetal1", 1999.86,   16.90], ["TopMetal1", 1999.86, 1631.18],
    ["TopMetal1", 2075.46,   16.90], ["TopMetal1", 2075.46, 1631.18],
    ["TopMetal1", 2151.06,   16.90], ["TopMetal1", 2151.06, 1631.18],
    ["TopMetal1", 2226.66,   16.90], ["TopMetal1", 2226.66, 1631.18],
    ["TopMetal1", 2302.26,   16.90], ["TopMetal1", 2302.26, 1631.18],
    ["TopMetal1", 2377.86,   16.90], ["TopMetal1", 2377.86, 1631.18],
    ["TopMetal1", 2453.46,   16.90], ["TopMetal1", 2453.46, 1631.18],
]

sources.VSS = [
    ["TopMetal1",   72.06,   16.90], ["TopMetal1",   72.06, 1631.18],
    ["TopMetal1",  147.66,   16.90], ["TopMetal1",  147.66, 1631.18],
    ["TopMetal1",  223.26,   16.90], ["TopMetal1",  223.26, 1631.18],
    ["TopMetal1",  298.86,   16.90], ["TopMetal1",  298.86, 1631.18],
    ["TopMetal1",  374.46,   16.90], ["TopMetal1",  374.46, 1631.18],
    ["TopMetal1",  450.06,   16.90], ["TopMetal1",  450.06, 1631.18],
    ["TopMetal1",  525.66,   16.90], ["TopMetal1",  525.66, 1631.18],
    ["TopMetal1",  601.26,   16.90], ["TopMetal1",  601.26, 1631.18],
    ["TopMetal1",  676.86,   16.90], ["TopMetal1",  676.86, 1631.18],
    ["TopMetal1",  752.46,   16.90], ["TopMetal1",  752.46, 1631.18],
    ["TopMetal1",  828.06,   16.90], ["TopMetal1",  828.06, 1631.18],
    ["TopMetal1",  903.66,   16.90], ["TopMetal1",  903.66, 1631.18],
    ["TopMetal1",  979.26,   16.90], ["TopMetal1",  979.26, 1631.18],
    ["TopMetal1", 1054.86,   16.90], ["TopMetal1", 1054.86, 1631.18],
    ["TopMetal1", 1130.46,   16.90], ["TopMetal1", 1130.46, 1631.18],
    ["TopMetal1", 1206.06,   16.90], ["TopMetal1", 1206.06, 1631.18],
    ["TopMetal1", 1281.66,   16.90], ["TopMetal1", 1281.66, 1631.18],
    ["TopMetal1", 1357.26,   16.90], ["TopMetal1", 1357.26, 1631.18],
    ["TopMetal1", 1432.86,   16.90], ["TopMetal1", 1432.86, 1631.18],
    ["TopMetal1", 1508.46,   16.90], ["TopMetal1", 1508.46, 1631.18],
    ["TopMetal1", 1584.06,   16.90], ["TopMetal1", 1584.06, 1631.18],
    ["TopMetal1", 1659.66,   16.90], ["TopMetal1", 1659.66, 1631.18],
    ["TopMetal1", 1735.26,   16.90], ["TopMetal1", 1735.26, 1631.18],
    ["TopMetal1", 1810.86,   16.90], ["TopMetal1", 1810.86, 1631.18],
    ["TopMetal1", 1886.46,   16.90], ["TopMetal1", 1886.46, 1631.18],
    ["TopMetal1", 1962.06,   16.90], ["TopMetal1", 1962.06, 1631.18],
    ["TopMetal1", 2037.66,   16.90], ["TopMetal1", 2037.66, 1631.18],
    ["TopMetal1", 2113.26,   16.90], ["TopMetal1", 2113.26, 1631.18],
    ["TopMetal1", 2188.86,   16.90], ["TopMetal1", 2188.86, 1631.18],
    ["TopMetal1", 2264.46,   16.90], ["TopMetal1", 2264.46, 1631.18],
    ["TopMetal1", 2340.06,   16.90], ["TopMetal1", 2340.06, 1631.18],
    ["TopMetal1", 2415.66,   16.90], ["TopMetal1", 2415.66, 1631.18],
]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "ahb_slave"
text   = ["default: begin"]
reason = "the state register holds only the five named codes, so the default item is never selected"

[[coverage.exclude]]
module = "reg_bridge"
text   = ["default: begin"]
reason = "the link and core state registers hold only their named codes, so the default items are never selected"

[[coverage.exclude]]
module = "bank_crossbar"
text   = ["span_q ?", "open_q[32] ?"]
reason = "at 2 lanes a slot writes banks 0 and 1 or banks 2 and 3, so no slot ends one line in bank 3 and starts the next in bank 0"

[[coverage.exclude]]
module = "edge_fitter"
text   = ["grant ? 6'd"]
reason = "FIRST_GRANT_WAIT is 0 and fit_start follows a cycle with spacing at most 1, so line 0 is always granted with fit_start"

[[coverage.exclude]]
module = "edge_fitter"
text   = ["if (start_wait != '0) begin"]
reason = "FIRST_GRANT_WAIT is 0 with the package's delays, so start_wait is loaded with 0 and never counts"

[[coverage.exclude]]
module = "edge_fitter"
text   = ["divide_max[30:28]"]
reason = "a sum is at most 1,023 views of 261,616 (65,406 times 65,535, shifted right by 14), below 2^28, so the peak never clamps at 65,535"

[[coverage.exclude]]
module = "sequencer"
text   = ["cfg_num_views == 10'd0"]
reason = "control_regs hands a NUM_VIEWS of 0 to the sequencer as 1"

[[coverage.exclude]]
module = "sequencer"
text   = ["lead_wait != '0) begin"]
reason = "VIEW_START_LEAD is 1, so lead_wait is loaded with 0 and never counts"

# ------------------------------------------------------------------------------
# Metal ECO on release 1.4
# ------------------------------------------------------------------------------

# Release 1.4's final database, which the release flow rebuilds exactly. The
# layers list every wiring layer that the patch leaves as it was.
[frozen]
start  = "build/table/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a change of Metal1 to Metal5 and their vias alone, on the cells and clock tree of release 1.4"

# The channel-table model must catch enables that a core reset clears between
# clock edges
[[fault]]
patch = "eco/access/faults/async_enable_clear.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Goals of the metal ECO
# ------------------------------------------------------------------------------

# Mean clock arrival of each domain within 0.010 ns of release 1.0's, as the
# integration notes give it (section 4), since the neighbours balance against
# those figures
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
min    = 1.975
max    = 1.995

[[goal]]
figure = "clock_arrival_clk_func_typ_1p20V_25C_ns"
min    = 1.228
max    = 1.248

[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"
min    = 0.801
max    = 0.821

[[goal]]
figure = "clock_arrival_hclk_func_slow_1p08V_125C_ns"
min    = 0.685
max    = 0.705

[[goal]]
figure = "clock_arrival_hclk_func_typ_1p20V_25C_ns"
min    = 0.427
max    = 0.447

[[goal]]
figure = "clock_arrival_hclk_func_fast_1p32V_m40C_ns"
min    = 0.284
max    = 0.304
