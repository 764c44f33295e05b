.. ==============================================================================
.. run11_release.rst: release run with the hand-off views
.. ==============================================================================

==============================================
Run 11: release run with the hand-off views
==============================================

Commit 609fc6b on a fresh clone whose build folder was empty, with the
project's lock folder beside it so that sign-off compared the lock. The
commit adds to run 10's the hand-off views and their checks, the latency
run and the timing tables, and changes no input of the flow stages.

The first invocation, ``make signoff SIGNOFF_FLAGS="--record --release"``,
built every stage and passed every own check, but the sign-off command
stopped at once:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The views then had no sign-off parasitics to start from. ``make signoff
SIGNOFF_FLAGS=--release`` was run again on the same build folder. Its
content stamps kept every flow stage, it ran the own checks again, the
sign-off command with the release bars, the hand-off views and their
checks. runs/signoff.csv stays as run 10 wrote it, and the release bars
compare this run's figures with it. The flow gave the same final database
as runs 9 and 10, byte for byte.

Stage times
===========

The following table gives each stage's time in the first invocation,
with the flow stages on 6 threads and detailed routing and the ECO rounds
on 10. Run 10 shared the machine until its sign-off ended.

==================  ========
Stage               Time (s)
==================  ========
Synthesis           93
Floorplan to grid   22
Placement           459
Clock trees         168
Clock balance       125
Global route        944
Detailed route      1,379
Extraction (3)      144
ECO round 1         1,129
ECO round 2         898
ECO round 3         688
Final               187
Flow total          6,237
==================  ========

Own checks
==========

Every own check passed in both invocations. The second one's lines:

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
    PASS  latency: 13 to 13 cycles from slot issue to bank write over 1058816 pixel updates, limit 20

Sign-off
========

The sign-off command ran with the release bars and compared the lock. The
verdict was ``SIGNOFF PASS`` with 30 checks passed and none open;
``record`` compared the figures with runs/signoff.csv, and ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge. The run took
943 s on a machine that was otherwise idle.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 193 s
    PASS  electrical   19 of 19 items passed, 196 s
    PASS  slack        42 of 42 items passed, 200 s
    PASS  clocks       16 of 16 items passed, 325 s
    PASS  ir           2 of 2 items passed, 762 s
    PASS  lvs          12 of 12 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 931 s
    PASS  drc          3 of 3 items passed, 943 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... die_area_um2=4.0741e+06 ... power_mw=74.149 period_ns=8.333 setup_slack_ns=0.098942 hold_slack_ns=0.040917
    SIGNOFF PASS fanbeam: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal runs 9 and 10: setup WNS +0.099 ns at the slow corner and
hold WNS +0.041 ns at the fast corner in the func mode, static drop 0.235%
on VDD and 0.226% on VSS, 74.15 mW at the workload, DRC 0, LVS clean.

Hand-off views and their checks
===============================

``make handoff`` wrote the views of section 8 of the integration notes to
build/handoff/, and every hand-off check passed. The SDCs took the same
reference pins as in the first trial on run 9's build:

::

    handoff_sdc: func: clk reference u_bank_crossbar/g_line_max[3].entry[5]$_DFF_P_/CLK
    handoff_sdc: func: hclk reference u_reg_bridge/transfer_rdata[18]$_DFFE_PP_/CLK
    PASS  size against GDS       boundary 189/4 (0.000, 0.000) to (2472.000, 1648.080) um, bounding box (0.000, 0.000) to (2472.000, 1648.080) um
    PASS  pins                   253 LEF pins, 251 signal and 2 supply ports in the database, 0 differences
    PASS  VDD straps             33 LEF rectangles, 33 TopMetal1 straps 4.000 um wide, 0 missing, 0 extra
    PASS  VSS straps             32 LEF rectangles, 32 TopMetal1 straps 4.000 um wide, 0 missing, 0 extra
    PASS  OBS Metal3             1 OBS rectangles, GDS 30/0,2,22, 0 parts or cells uncovered
    PASS  TopMetal2 free         LEF pins 0, LEF OBS 0, GDS shapes on 133/*/134/* 0, database special wires 0 and block pins 0
    check_abstract: PASS
    PASS doc/pins.rst equals the table of this abstract
    check_models: PASS at slow typ fast in 139 s
    check_handoff_sdc: PASS, 6 sessions read without warnings and agree with sign-off

The following table gives the hand-off SDC check, in ns, against
sign-off's slack.

=====  ===============  =======  ========  ======  ========
Mode   Corner           Setup    Sign-off  Hold    Sign-off
=====  ===============  =======  ========  ======  ========
func   slow_1p08V_125C  0.0990   0.0989    0.1815  0.1815
func   typ_1p20V_25C    1.6662   1.6655    0.0949  0.0949
func   fast_1p32V_m40C  2.3772   2.3781    0.0409  0.0409
shift  slow_1p08V_125C  3.4388   3.4388    0.1815  0.1815
shift  typ_1p20V_25C    5.2630   5.2630    0.0948  0.0948
shift  fast_1p32V_m40C  6.3110   6.3110    0.0409  0.0409
=====  ===============  =======  ========  ======  ========

The model check compared at each corner 270 maximum and 270 minimum
clock-to-output arcs, 203 setup and 203 hold arcs and the clock latencies,
and none was off by more than 0.0001 ns. The timing tables of the flow
against sign-off equal those of run 10 (runs/run10_signoff.rst). The
second invocation took 1,960 s: the own checks, the sign-off command, the
views and their checks.

What was not run
================

Nothing of the chain was reused. The neighbours' acceptance of the
abstract, the clock insertion figures and the port budgets cannot be
obtained inside the project and stays open. The timing models were checked
at the check's load of 20 fF, a point of their load tables, and their
interpolation between points was measured at the slow corner only (1.3 ps
at 35 fF, 5.1 ps at 150 fF).
