# ==============================================================================
# fanbeam_eco.toml: sign-off configuration of the release 1.1 ECO
# ==============================================================================

include  = "signoff/fanbeam.limits.toml"
name     = "fanbeam_eco"
design   = "eco/design.json"
patience = 4

# The ECO's layout by default. Its start is timed with -D layout=build/flow/final.
[vars]
layout = "build/eco/flow/final"

[files]
synth = "build/eco/flow/1_synth.v"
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
sdc  = ["constraints/func.sdc", "eco/window_margin.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
# ECO on release 1.0
# ------------------------------------------------------------------------------

# Release 1.0's final database, which the release flow rebuilds exactly
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Gates and buffers of the linearizer's tag check and request registers
    # that the patched cones replace; the netlist patch's report lists them
    # under "Removed cells"
    "u_linearizer._16846_", "u_linearizer._16847_", "u_linearizer._16848_", "u_linearizer._16849_", "u_linearizer._16850_", "u_linearizer._16851_",
    "u_linearizer._16852_", "u_linearizer._16853_", "u_linearizer._16854_", "u_linearizer._16855_", "u_linearizer._16856_", "u_linearizer._16857_",
    "u_linearizer._16858_", "u_linearizer._16859_", "u_linearizer._16860_", "u_linearizer._16861_", "u_linearizer._16862_", "u_linearizer._16863_",
    "u_linearizer._16864_", "u_linearizer._16865_", "u_linearizer._16866_", "u_linearizer._16867_", "u_linearizer._16868_", "u_linearizer._16869_",
    "u_linearizer._16870_", "u_linearizer._16871_", "u_linearizer._16872_", "u_linearizer._16873_", "u_linearizer._16874_", "u_linearizer._16875_",
    "u_linearizer._16876_", "u_linearizer._16877_", "u_linearizer._16878_", "u_linearizer._16879_", "u_linearizer._16880_", "u_linearizer._16881_",
    "u_linearizer._16882_", "u_linearizer._16883_", "u_linearizer._16884_", "u_linearizer._16885_", "u_linearizer._16886_", "u_linearizer._16887_",
    "u_linearizer._16888_", "u_linearizer._16889_", "u_linearizer._16891_", "u_linearizer._16893_", "u_linearizer._16895_", "u_linearizer._16896_",
    "u_linearizer._16898_", "u_linearizer._16899_", "u_linearizer._16900_", "u_linearizer._16901_", "u_linearizer._16903_", "u_linearizer._16904_",
    "u_linearizer._16905_", "u_linearizer._16906_", "u_linearizer._16908_", "u_linearizer._16909_", "u_linearizer._16912_", "u_linearizer._16913_",
    "u_linearizer._16914_", "u_linearizer._16915_", "u_linearizer._16916_", "u_linearizer._16917_", "u_linearizer._16918_", "u_linearizer._16919_",
    "u_linearizer._16921_", "u_linearizer._16922_", "u_linearizer._16924_", "u_linearizer._16991_", "u_linearizer._16992_", "u_linearizer._16994_",
    "u_linearizer._16995_", "u_linearizer._16996_", "u_linearizer._16997_", "u_linearizer._16998_", "u_linearizer._16999_", "u_linearizer._17000_",
    "u_linearizer._17001_", "u_linearizer._17002_", "u_linearizer._17003_", "u_linearizer._17004_", "u_linearizer._17005_", "u_linearizer._17006_",
    "u_linearizer._17007_", "u_linearizer._17008_", "u_linearizer._17009_", "u_linearizer._17010_", "u_linearizer._17011_", "u_linearizer._17012_",
    "u_linearizer._17014_", "u_linearizer._17015_", "u_linearizer._17016_", "u_linearizer._17017_", "u_linearizer._17018_", "u_linearizer._17019_",
    "u_linearizer._17020_", "u_linearizer._17022_", "u_linearizer._17023_", "u_linearizer._17024_", "u_linearizer._17025_", "u_linearizer._17026_",
    "u_linearizer._17027_", "u_linearizer._17028_", "u_linearizer._17030_", "u_linearizer._17031_", "u_linearizer._17032_", "u_linearizer._17033_",
    "u_linearizer._17034_", "u_linearizer._17035_", "u_linearizer._17036_", "u_linearizer._17037_", "u_linearizer._17038_", "u_linearizer._17039_",
    "u_linearizer._17040_", "u_linearizer._17041_", "u_linearizer._17042_", "u_linearizer._17043_", "u_linearizer._17044_", "u_linearizer._17045_",
    "u_linearizer._17046_", "u_linearizer._17047_", "u_linearizer._17048_", "u_linearizer._17049_", "u_linearizer._17050_", "u_linearizer._17051_",
    "u_linearizer._17052_", "u_linearizer._17053_", "u_linearizer._17054_", "u_linearizer._17056_", "u_linearizer._17057_", "u_linearizer._17058_",
    "u_linearizer._17059_", "u_linearizer._17060_", "u_linearizer._17061_", "u_linearizer._17062_", "u_linearizer._17063_", "u_linearizer._17064_",
    "u_linearizer._17065_", "u_linearizer._17068_", "u_linearizer._17069_", "u_linearizer._17070_", "u_linearizer._17071_", "u_linearizer._17072_",
    "u_linearizer._17073_", "u_linearizer._17074_", "u_linearizer._17075_", "u_linearizer._17076_", "u_linearizer._17077_", "u_linearizer._17078_",
    "u_linearizer._17079_", "u_linearizer._17080_", "u_linearizer._17081_", "u_linearizer._17082_", "u_linearizer._17083_", "u_linearizer._17084_",
    "u_linearizer._17085_", "u_linearizer._17086_", "u_linearizer._17087_", "u_linearizer._17088_", "u_linearizer._17089_", "u_linearizer._17090_",
    "u_linearizer._17091_", "u_linearizer._17092_", "u_linearizer._17093_", "u_linearizer._17094_", "u_linearizer._17095_", "u_linearizer._17096_",
    "u_linearizer._17097_", "u_linearizer._17098_", "u_linearizer._17099_", "u_linearizer._17100_", "u_linearizer._17101_", "u_linearizer._17602_",
    "u_linearizer._17603_", "u_linearizer._17604_", "u_linearizer._17605_", "u_linearizer._17606_", "u_linearizer._17607_", "u_linearizer._17608_",
    "u_linearizer._17609_", "u_linearizer._17610_", "u_linearizer._17611_", "u_linearizer._17612_", "u_linearizer._17613_", "u_linearizer._17614_",
    "u_linearizer._17615_", "u_linearizer._17616_", "u_linearizer._17617_", "u_linearizer.place19029", "u_linearizer.place19180", "u_linearizer.place19897",
    "u_linearizer.place20123", "u_linearizer.place20124", "u_linearizer.place20125", "u_linearizer.place20126",
    # Gates of the sequencer's request flop and start outputs that the
    # patched cones replace
    "u_sequencer._10956_", "u_sequencer._10957_", "u_sequencer._12978_", "u_sequencer._12979_",
    # The request flop, whose place the patch's request_pending takes; it
    # leaves its clk leaf and its scan chain
    "u_sequencer.win_valid$_DFFE_PN0P_",
    # Input buffers of the projection tag pins (proj_channel, proj_view),
    # which the timing rounds upsized to drive the patch's tag check through
    # the routes that the patch's nets take around the channel below the
    # control registers' SRAM; each no longer fits its site and was legalized
    # off it (run 14)
    "input24756", "input24757", "input24760", "input24761", "input24762", "input24780",
    "input24781", "input24782", "input24784", "input24785", "input24786", "input24787",
    "input24788", "input24789",
    # The registered handshake of the fill, the linearizer's start register
    # and the new request flop, each on a clk leaf of fewer than eight sinks
    # near the domain's mean arrival
    "u_sequencer.fill_start$_DFF_PN0_", "u_linearizer.start_q$_DFF_PN0_", "u_sequencer.request_pending$_DFFE_PN0P_",
]
reason = "the patched cones replace cells of the sequencer and the linearizer, and the new flops join clk leaves"

# The early-sample run of the patched bench must catch a linearizer that
# checks such a sample against its idle request registers
[[fault]]
patch = "eco/faults/early_sample_dropped.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Goals of the ECO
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
