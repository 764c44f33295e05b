.. ==============================================================================
.. run10_signoff.rst: clean run from an empty build folder
.. ==============================================================================

==============================================
Run 10: clean run from an empty build folder
==============================================

Commit 55e6a24 with ``make signoff SIGNOFF_FLAGS=--record``, on a fresh
clone whose build folder was empty. The commit differs from run 9's only in
the locked limits (the outline's ``die_area_um2`` goal) and in comments of
the grid and ECO scripts, and every stage ran. The flow gave a final
database equal byte for byte to run 9's, and the netlist too, so the
stages repeat exactly at the pinned thread counts. The GDS and SPEF files
differ only in their date lines.

Stage times
===========

The following table gives each stage's time, with the flow stages on 6
threads, detailed routing and the ECO rounds on 10, and a second run
sharing the machine during the ECO rounds and sign-off. The own checks'
time is the remainder of the whole run's 2 h 13 min.

==================  ========
Stage               Time (s)
==================  ========
Synthesis           63
Floorplan to grid   15
Placement           261
Clock trees         124
Clock balance       86
Global route        653
Detailed route      1,108
Extraction (3)      129
ECO round 1         1,114
ECO round 2         726
ECO round 3         621
Final               181
Own checks          231
``signoff run``     2,650
Total               7,963
==================  ========

Own checks
==========

Every own check passed:

::

    PASS  clk    insertion 2.254 ns at g_lane[1].u_lane/view_words_q[0]$_DFFE_PP_/CLK, limit 2.700 ns
    PASS  clk    skew 0.299 ns, earliest at g_lane[0].u_lane/weight_q4[9]$_DFF_P_/CLK, limit 0.600 ns
    PASS  hclk   insertion 0.753 ns at u_reg_bridge/u_core_up_sync/q$_DFF_P_/CLK, limit 2.700 ns
    PASS  hclk   skew 0.028 ns, earliest at u_reg_bridge/held_wdata[10]$_DFFE_PP_/CLK, limit 0.600 ns
    PASS  hold cells take 1.45 % of standard-cell area, limit 8.00 %
    PASS  frozen die               2472.000 x 1648.080 um, frozen 2472.000 x 1648.080 um
    INFO  utilization              0.5942 in build/flow/final.odb, fill and decap left out
    check_cells: PASS
    check_tm2: PASS
    PASS  8 chains of 1168 to 1169 flops shift without X
    PASS  proj_ready, win_valid, res_valid, ahb_hreadyout, ahb_hresp known for 256 clk cycles after the resets

Sign-off
========

The verdict was ``SIGNOFF PASS`` with 28 checks passed and none open.
``lock`` had nothing to compare in the clone's location, ``record`` wrote
runs/signoff.csv (equal to run 9's), and ``frozen``, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge. A separate ``signoff run
--release`` in the project's own folder, at commit 609fc6b on run 9's build
(whose database this run repeats), compared the lock and passed with 30
checks.

::

    PASS  slack        42 of 42 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 315 s
    PASS  ir           2 of 2 items passed, 781 s
    PASS  lvs          12 of 12 items passed, 870 s
    PASS  drc          3 of 3 items passed, 2650 s
    figures: ... power_mw=74.149 period_ns=8.333 setup_slack_ns=0.098942 hold_slack_ns=0.040917 timed_endpoints=43228
    SIGNOFF PASS fanbeam: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks open: none
    failed: none

Flow against sign-off
=====================

The flow's own timing was read again on the final database as an ECO round
reads it (both corners in one session, the flow's reading of the
constraints, the final extraction with sign-off's scaling), with
``scripts/flow_slacks.tcl``, and set beside sign-off's by
``scripts/timing_tables.py``. The following table gives the worst slack of
each corner and check, in ns.

======  =====  ======  ========  ===============
Corner  Check  Flow    Sign-off  Flow - sign-off
======  =====  ======  ========  ===============
slow    setup  +0.017  +0.099    -0.082
slow    hold   +0.161  +0.181    -0.020
fast    setup  +2.326  +2.378    -0.052
fast    hold   +0.030  +0.041    -0.010
======  =====  ======  ========  ===============

The next table compares the 20 worst sign-off endpoints of each corner and
check with the flow's slack at the same endpoints. A negative difference
means that the flow reads less slack than sign-off.

======  =====  ==============  =============  ==============  ======  ======  ===============
Corner  Check  Sign-off first  Sign-off last  Difference min  Mean    Max     Flow optimistic
======  =====  ==============  =============  ==============  ======  ======  ===============
slow    setup  +0.099          +0.354         -0.160          -0.079  -0.014  0
slow    hold   +0.181          +0.256         -0.044          -0.028  -0.016  0
fast    setup  +2.378          +2.401         -0.060          -0.051  -0.047  0
fast    hold   +0.041          +0.060         -0.023          -0.016  -0.009  0
======  =====  ==============  =============  ==============  ======  ======  ===============

The flow is pessimistic at every one of the 80 endpoints, by 9 to 160 ps.
The extraction is not the cause: the flow's final SPEF of each corner
equals sign-off's but for its date and hierarchy divider lines. The cause
is the standard-cell Liberty. The flow reads the kit's current views
(revision 0.1.4), and sign-off the copy in the flow scripts' platform
(revision 0.1.3), whose cells are about 1 to 2% faster. On the worst
register path, ``u_reg_bridge/reg_addr[2]`` to ``u_control_regs/reg_rdata[12]``
at the slow corner, one session with only the slow corner loaded read
+0.055 ns with the kit's views, as the flow does, and +0.187 ns with the
platform's, as sign-off does. The remaining difference at ports comes from
the reference pin of the port delays, which the flow picks before the
parasitics are read and with both corners loaded. The ECO rounds aim at
+0.10 ns setup and +0.03 ns hold in the flow's reading (specification,
section 7.7), so sign-off finds at least that much, and the flow is left
pessimistic on purpose.

Read with the kit's views and sign-off's own reference pins (the hand-off
SDC check run with the flow's Liberty), setup at the slow corner is
-0.001 ns at ``win_ready``. The design is signed off on sign-off's views,
and this is listed in the README as a risk of the kit revision.

Worst endpoints by class
========================

The following tables group every sign-off endpoint by class, with the
number among the 50 worst and the worst of each class. Setup is at the
slow corner and hold at the fast corner, func mode.

Setup, slow corner:

=======================  =========  ===========  ======  =================================================================  =================================================================
Class                    Endpoints  In worst 50  Worst   Worst endpoint                                                     Its startpoint
=======================  =========  ===========  ======  =================================================================  =================================================================
input port               402        20           +0.099  u_ramp_filter/lead_zeros[0]$_DFFE_PP_/D                            win_ready
SRAM output              256        18           +0.152  u_bank_crossbar/g_bank[1].u_bank_port/u_bank/a_dout[30]$_DFF_P_/D  u_bank_crossbar/g_bank[1].u_bank_port/u_bank/u_sram/A_DOUT[30]
register read            1875       4            +0.187  u_control_regs/reg_rdata[12]$_DFFE_PP_/D                           u_reg_bridge/reg_addr[2]$_DFFE_PP_/Q
filter and linearizer    1875       7            +0.225  u_ramp_filter/outputs_left[2]$_DFFE_PP_/D                          u_ramp_filter/busy$_DFFE_PN0P_/Q
edge fitter              499        1            +0.353  u_edge_fitter/u_inner_divider/remainder[24]$_DFFE_PP_/D            u_bank_crossbar/g_bank[2].u_bank_port/u_bank/a_dout[30]$_DFF_P_/Q
clock gating             157        0            +0.413  u_control_regs/g_harden[4].u_clock_gate/u_icg/GATE                 u_reg_bridge/reg_addr[4]$_DFFE_PP_/Q
lane arithmetic          1805       0            +0.509  g_lane[1].u_lane/value_q8[15]$_DFF_P_/D                            g_lane[1].u_lane/u_window/b_dout[9]$_DFF_P_/Q
sequencer                876        0            +0.532  u_sequencer/gate_pixel[11]$_DFFE_PN0P_/D                           u_edge_fitter/lines_left[1]$_DFFE_PN0P_/Q
crossbar and bank ports  1723       0            +0.977  u_bank_crossbar/high_pair_q[25]$_DFF_PN0_/D                        u_bank_crossbar/g_bank[2].u_bank_port/wr_sum[4]$_DFF_P_/Q
output port              135        0            +2.236  res_data[60]                                                       u_edge_fitter/entry[0][60]$_DFFE_PP_/Q
reset recovery           2168       0            +3.559  u_control_regs/tag_error_count[4]$_DFFE_PN0P_/RESET_B              u_reset_sync/sync$_DFF_PN0_/Q
SRAM input               460        0            +4.504  u_control_regs/u_channel/u_sram/A_BM[0]                            u_control_regs/table_read_high$_DFFE_PP_/Q
scan shift path          9338       0            +5.202  u_control_regs/pin_din[24]$_DFFE_PP_/SCD                           u_ramp_filter/busy$_DFFE_PN0P_/Q
other                    2          0            +5.826  scan_lockup_latch/D                                                u_reg_bridge/u_acknowledge_sync/q$_DFF_P_/Q
crossings                39         0            +6.569  u_reg_bridge/transfer_rdata[0]$_DFFE_PP_/D                         u_reg_bridge/response_rdata[0]$_DFFE_PP_/Q
=======================  =========  ===========  ======  =================================================================  =================================================================

Hold, fast corner:

=======================  =========  ===========  ======  =============================================================  ================================================================
Class                    Endpoints  In worst 50  Worst   Worst endpoint                                                 Its startpoint
=======================  =========  ===========  ======  =============================================================  ================================================================
SRAM input               460        44           +0.041  u_bank_crossbar/g_bank[3].u_bank_port/u_bank/u_sram/B_DIN[25]  u_bank_crossbar/g_bank[3].u_bank_port/wr_sum[25]$_DFF_P_/Q
scan shift path          9338       3            +0.056  u_linearizer/weight_pipe[0][91]$_DFF_P_/SCD                    u_linearizer/weight_pipe[0][77]$_DFF_P_/Q
filter and linearizer    1927       3            +0.056  u_linearizer/weight_pipe[0][92]$_DFF_P_/D                      u_linearizer/weight_pipe[0][76]$_DFF_P_/Q
lane arithmetic          1805       0            +0.093  g_lane[0].u_lane/weight_q6[8]$_DFF_P_/D                        g_lane[0].u_lane/weight_q5[8]$_SDFF_PN0_/Q
crossbar and bank ports  1723       0            +0.108  u_bank_crossbar/g_bank[3].u_bank_port/wr_word[2]$_DFF_P_/D     u_bank_crossbar/g_bank[3].u_bank_port/track_word[2][2]$_DFF_P_/Q
input port               88         0            +0.123  u_linearizer/sample_pipe[0][10]$_DFF_P_/D                      proj_sample[10]
output port              135        0            +0.131  scan_out[4]                                                    g_lane[0].u_lane/square_sum_q3[19]$_DFF_P_/Q
edge fitter              757        0            +0.156  u_edge_fitter/read_tile[5]$_DFFE_PN0P_/D                       u_edge_fitter/grant_tile[5]$_DFFE_PN0P_/Q
register read            1910       0            +0.162  u_reg_bridge/u_core_up_sync/q$_DFF_P_/D                        u_reg_bridge/u_core_up_sync/meta$_DFF_P_/Q
other                    2          0            +0.171  scan_lockup_latch/D                                            u_reg_bridge/u_acknowledge_sync/q$_DFF_P_/Q
reset recovery           2166       0            +0.190  u_ahb_slave/state[4]$_DFF_PN0_/RESET_B                         hresetn
sequencer                877        0            +0.208  u_sequencer/fill_w0[7]$_DFFE_PP_/D                             u_sequencer/w0_q[7]$_SDFFCE_PN0P_/Q
clock gating             157        0            +0.516  u_bank_crossbar/g_line_max[31].u_clock_gate/u_icg/GATE         u_bank_crossbar/close_end_q$_DFF_P_/Q
SRAM output              256        0            +1.788  g_lane[1].u_lane/u_window/b_dout[31]$_DFF_P_/D                 g_lane[1].u_lane/u_window/u_sram/B_DOUT[31]
=======================  =========  ===========  ======  =============================================================  ================================================================

What would be tried next for each class that lies within 0.5 ns:

=======================  ===================================================================
Class                    Next step
=======================  ===================================================================
Input port               Register ``win_ready`` at the boundary (one cycle more on the
                         window handshake, an interface change), or a tighter budget from
                         the acquisition buffer
SRAM output              Capture flops of the bank wrappers placed at the macro pins, or a
                         clock delay on those flops of about 0.1 ns
Register read            A pipelined read multiplexer in the register bridge, or the
                         address decoded a cycle early
Filter and linearizer    Upsizing on the filter's ``busy`` and ``outputs_left`` logic
SRAM input (hold)        A hold margin of 0.05 ns on SRAM input pins in the ECO rounds,
                         at the cost of delay cells at the bank and window inputs
Scan shift path (hold)   Nothing needed: 56 ps at the fast corner
=======================  ===================================================================

The ``win_ready`` input reaches the ramp filter's counters and the window
fill through unregistered logic, with 3.3 ns spent outside the block. Its
margin of +0.099 ns at the slow corner includes the 0.25 ns uncertainty and
the 5% derates, so it is accepted at hand-off on sign-off's figures. It
leaves no room for an acquisition buffer that drives ``win_ready`` later
than its 3.3 ns budget, and none with the kit's newer cell views, so the
integration notes give the budget as a firm rule. The clean run met it, so
the handshake was not registered.

What was not run
================

Nothing of the chain was reused. This commit's ``make signoff`` does not
build the hand-off views; commit 609fc6b adds them and their checks.
