.. ==============================================================================
.. run20_lp_first_pass.rst: release 2.0's first full pass
.. ==============================================================================

======================================
Run 20: release 2.0's first full pass
======================================

Release 2.0's frozen RTL (commit a9e8ff8, with the flow fixes of commits
fe0f029, 99bf9f5 and c0466ec) went through its whole flow on the working
build with ``make lp-final`` (scan, the tree, global and detailed routing,
three ECO rounds, fill and GDS), and then through ``signoff run
signoff/fanbeam_lp.toml`` in both modes at every corner and the project's
own checks, as the 2.0 branch of ``make signoff`` runs them. It is not
signed off. Figures are sign-off's unless a check is named.

Flow
====

Three stages stopped on the first attempts, and each got a fix in 2.0's
own stage script:

- The tree stage's setup repair strung 330 rebuffer cells in chains of up
  to 46 through the prefix adders of the dividers and the lanes, and then
  read -1.03 ns on them. lp/cts.tcl removes them and repairs by sizing,
  which gave -0.108 ns and then +0.084 ns once the lanes' cells, whose
  escaped names were not found by name, went too.
- The global-route stage stopped with GRT-0232 in its repair while the
  lanes' chains were still there, and once they were gone its incremental
  route returned capacities wrapped below zero (an overflow of 65,530 on
  Metal2) and no routes. lp/grt.tcl repairs outside the incremental mode
  and routes again from the start, with no overflow.
- The first ECO round stopped with ODB-0370 when it split a spare group's
  tie net, whose cells are held. lp/eco.tcl releases and holds them again.

The following table gives the slack at the slow corner (setup) and the
fast corner (hold) as each stage's own report gives it, before the tree
with ideal clocks and placement parasitics, at the tree with placement
parasitics, at global route with its parasitics, and after routing with
the flow's extraction. The last three rows are the timing that each ECO
round started from and the final stage's.

==========================================  ========  ========  =========  ========
Stage                                       WNS (ns)  TNS (ns)  Hold (ns)  Overflow
==========================================  ========  ========  =========  ========
Placement (ideal clocks)                    -0.142    -1.513    -0.241     n/a
Tree, chains removed, repaired              +0.084    0.000     +0.080     n/a
Global route, repaired                      -0.654    -19.232   +0.041     0
Detailed route (start of round 1)           -1.509    -24.111   -0.068     0
After round 1                               -0.352    -0.532    +0.029     0
After round 2                               -1.124    -1.269    +0.017     0
Final (after round 3)                       -2.465    -5.095    +0.032     0
==========================================  ========  ========  =========  ========

The ECO rounds did not converge. Their setup repair (``repair_timing``
with buffering, as in 1.0's rounds) strung chains of rebuffer cells again,
up to 40 on one path through the lane's pixel-step adder, so the final
worst path runs from ``u_sequencer/view_start`` through 40 ``sg13g2_buf_1``
to ``g_lane[0].u_lane/u_acc[9]``:

::

     1    0.005    0.046    0.143    5.836 ^ g_lane[0].u_lane/rebuffer28266/X (sg13g2_buf_1)
     ...
     1    0.003    0.033    0.094   11.879 ^ g_lane[0].u_lane/rebuffer28226/X (sg13g2_buf_1)
                   0.167    0.000   12.294 ^ g_lane[0].u_lane/u_acc[9]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                    -2.465   slack (VIOLATED)

lp/eco.tcl therefore repairs by sizing, swapping and cloning only, as the
global-route stage already does. That change came after this run.

Sign-off
========

``signoff run signoff/fanbeam_lp.toml`` (outside the release bars, so
DRC ran with the kit's extra rules) checked both modes at the three
corners. The following table gives the worst slack of each (ns).

=====  ================  ========  ========
Mode   Corner            Setup     Hold
=====  ================  ========  ========
func   slow_1p08V_125C   -2.465    +0.172
func   typ_1p20V_25C     +1.557    +0.091
func   fast_1p32V_m40C   +2.297    +0.032
shift  slow_1p08V_125C   +2.328    +0.172
shift  typ_1p20V_25C     +4.645    +0.091
shift  fast_1p32V_m40C   +5.938    +0.032
=====  ================  ========  ========

The verdict was ``SIGNOFF FAIL fanbeam_lp (not signed off): 27 passed;
failed: rtl, slack, clocks, record; not applicable: frozen, rebuilt,
levels``. DRC ran with the kit's extra rules in 2,545 s and passed, with
density not checked.

The misses stand in signoff/pending:

- ``slack``: setup -2.465 ns at the slow corner, on 6 endpoints (5.095 ns
  in all), the rebuffer chains above.
- ``clocks``: clock slew of 173.96 ps against 150 ps at the typical
  corner, in both modes, on 24 of 9,350 clock pins (the worst at
  ``u_reg_bridge/reg_wdata[9]``), behind ``sg13g2_buf_4`` leaves.
- ``record``: runs/signoff.csv has no rows of ``fanbeam_lp``, which a
  ``--record`` run writes once its sign-off passes.
- ``rtl``: 16 registers of the filter's coefficient select
  (``tap_coef[1]``) differ from the RTL, 36 accumulator bits have no
  partner and 10 points are undecided. ``equiv`` against 2.0's synthesis
  and ``gatesim`` (the bench on the final netlist) pass on the same
  layout, so a renaming of the filter's merged registers by synthesis, as
  the ``[[retimed]]`` entry already describes for its products, is the
  likely cause. It has not been shown.

Every other check passed: ``lock``, ``design``, ``size``, ``structure``,
``bench``, ``antenna``, ``crossings``, ``placement``, ``grid``,
``parasitics``, ``electrical``, ``corners``, ``constrained``,
``exceptions``, ``sdc``, ``coverage``, ``power``, ``routing``, ``ir``,
``equiv``, ``macros``, ``gatesim``, ``mutants``, ``lvs``, ``drc``,
``goals`` (power 63.874 mW against 67.7 mW, 1,024 cycles a view) and
``faults`` (the planted fault caught). Sign-off's figures give 84,815
synthesized cells with the mapper's buffers, a cell area of 1.4072e6 um2
and 4.7438e6 um of signal wire, as its report rounds them.

Power
=====

Sign-off's ``power_mw`` at the sustained workload is 63.874 mW, against
1.2's 75.274 mW (run 18), 15.1% less, so the power goal of 67.7 mW is met.
The following table gives it by class, from sign-off's per-instance table
summed by ``scripts/power_breakdown.py`` (mW).

=============  =======  =======  =======
Class          1.2      2.0      Change
=============  =======  =======  =======
Clock tree     16.433   10.816   -5.617
Clock gates    0.381    0.466    +0.085
Registers      29.512   23.858   -5.654
Combinational  15.342   15.130   -0.212
Macros         13.585   13.584   -0.001
Leakage        0.020    0.020    0.000
Total          75.274   63.874   -11.400
=============  =======  =======  =======

By unit, the sequencer falls from 6.684 to 0.799 mW (842 of its 878 flops
now gated) and the linearizer from 6.213 to 2.850 mW (668 of 717), which
with their trees is the clock gates' share. The lanes, the crossbar, the
filter and the control registers keep their registers' power and lose
0.3 to 0.7 mW each in the tree, which is the share of the
``sg13g2_buf_4`` leaves. Combinational power falls by 0.212 mW with the
Brent-Kung map and the prefix adders. The estimates of run 18 gave 3.7 mW
for the linearizer's gates, 5.0 mW for the sequencer's and 0.6 mW for the
adder map. Measured here, the linearizer and sequencer together take 9.25
mW less, the tree 5.62 mW less, and the combinational cells 0.21 mW less.

=================  =======  =======
Unit               1.2      2.0
=================  =======  =======
u_bank_crossbar    19.704   19.147
g_lane[1].u_lane   16.289   15.606
g_lane[0].u_lane   15.979   15.464
u_ramp_filter      5.986    5.699
u_linearizer       6.213    2.850
u_control_regs     2.440    2.503
u_reg_bridge       1.229    1.143
u_sequencer        6.684    0.799
top level          0.328    0.295
u_edge_fitter      0.313    0.265
u_ahb_slave        0.100    0.091
u_reset_sync       0.011    0.012
=================  =======  =======


Ports
=====

The following table gives each port bus's worst setup slack at the slow
corner in the func mode, on sign-off's own constraints, from
``scripts/port_slacks.py`` on the timing tables of run 17 (1.2) and run 20
(2.0). An output's figure is its own. An input appears where it starts
the worst path of a register, with that path's slack. ``win_ready``
carries 4.3 ns of input delay and ``win_valid`` 6.3 ns of output delay at
this corner, so their targets (1.0 ns and 3.0 ns beyond the 3.3 ns
budgets) are met with +2.098 ns and +0.640 ns, which is +3.640 ns on the
3.3 ns budget of ``win_valid``.

=================  ======  ======
Port               1.2     2.0
=================  ======  ======
``ahb_hrdata``     +5.617  +5.832
``ahb_hreadyout``  +5.877  +6.125
``ahb_hresp``      +6.175  +6.143
``ahb_hsel``       +4.670  +4.695
``ahb_hsize``      +4.763  n/a
``ahb_hwdata``     +5.515  +5.685
``proj_ready``     +3.936  +3.746
``proj_sample``    +3.460  +3.134
``proj_view``      +0.165  +0.204
``res_data``       +2.228  +2.738
``res_ready``      +0.238  +0.201
``res_valid``      +2.516  +1.907
``rst_n``          +7.616  +7.658
``scan_in``        +2.737  +2.440
``scan_out``       +4.522  +4.515
``win_count``      +2.992  +3.411
``win_first``      +2.746  +3.299
``win_ready``      +1.132  +2.098
``win_valid``      +0.151  +0.640
``win_view``       +2.940  +3.361
=================  ======  ======

The request flop of ``win_valid`` and the other 44 registers wired to
west-edge ports sit within 80 um of the west edge, which gives
``win_valid`` 0.49 ns more than 1.2 and ``win_ready`` 0.97 ns more.

Own checks
==========

Each ran as the 2.0 branch of ``make signoff`` runs it, on run 20's
layout:

=====================  ======  =====================================================
Check                  Result  Figures
=====================  ======  =====================================================
``check-clock-final``  pass    clk insertion 2.545 ns, skew 0.435 ns; hclk 0.747 ns,
                               0.025 ns (limits 2.7 ns and 0.6 ns)
``check-hold-final``   pass    hold cells 1.32% of standard-cell area (limit 8%)
``check-outline``      pass    2,466.24 x 1,644.30 um as frozen, aspect 1.49987;
                               utilization 51.99% at the start, 59.84% final
``check-cells``        pass    no master outside the approved list
``check-tm2``          pass    no shape on TopMetal2 wider than 5 um
``check-scan``         pass    8 chains of 1,168 to 1,169 flops shift without X
``check-xstate``       pass    no control output unknown after the resets
``check-latency``      pass    13 cycles on every one of 1,058,816 updates (limit 20)
=====================  ======  =====================================================


Not run
=======

Views were not built from 2.0's layout, and ``check-models``,
``check-abstract``, ``check-pins`` and ``check-handoff-sdc`` did not run
on it. Sizing after closure was not tried. The fixed ECO rounds of
lp/eco.tcl (repair without buffering) ran on a copy of run 20's routed
database after this run, as a trial outside make, with the final stage:
the rounds started from -1.509, -0.747 and -0.354 ns, and the final
stage's own timing read -0.446 ns (TNS -0.516 ns) at the slow corner and
+0.032 ns of hold at the fast corner, against -2.465 ns in run 20. That
trial has no sign-off.
``make signoff`` with all four releases has not run end to end.
