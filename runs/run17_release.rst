.. ==============================================================================
.. run17_release.rst: release run of 1.2
.. ==============================================================================

==============================
Run 17: release run of 1.2
==============================

Commit 6cae0c8 on a fresh clone whose build folder was empty, with the
project's lock folder beside it so that the three sign-offs compared the
lock (the testbench included). ``make signoff SIGNOFF_FLAGS=--release``
built release 1.0 and signed it off with its own checks; beside it, it
built release 1.1's ECO on 1.0's database, ran its own checks and signed
it off, and once 1.1's final database stood, built release 1.2's metal ECO
on it, ran its own checks and its start, held-wire and locked-fault checks,
signed it off, and wrote and checked the hand-off views of 1.2's layout.
runs/signoff.csv was not written (``--record`` and ``--release`` are
refused together), and the three ``record`` checks compared this run's
figures with the rows of runs 11, 14 and 16. The run started at 07:59 and
ended at 11:09, 3 h 10 min later (11,386 s), with "own checks open:
none" and "failed: none". During its first 90 minutes a CI run of the
project and a build of 1.1's views in the working folder ran beside it, so
its stage times are longer than on an idle machine.

Builds
======

Release 1.0's final database had the sha256 of run 11's
(``check-eco-start``), release 1.1's that of run 15's
(``check-metal-start``: "build/eco/flow/final.odb is release 1.1's (run
15)"), and release 1.2's final database equalled run 16's byte for byte.
The reference netlist of 1.2's equivalence check differed from run 16's
only in the source-path attributes of the sequencer module, since run 16's
build folder was reached through a link.

The following table gives each stage's time. 1.0's flow stages ran on 6
threads, detailed routing and the ECO rounds on 10, the metal ECO's route
on 10.

============================================  ========
Stage                                         Time (s)
============================================  ========
1.0: synthesis                                80
1.0: floorplan, scan, grid                    21
1.0: placement                                335
1.0: clock trees                              151
1.0: clock balance                            106
1.0: global route                             699
1.0: detailed route                           1,174
1.0: extraction (3)                           128
1.0: ECO rounds 1, 2 and 3                    2,342
1.0: final                                    175
1.0: flow total (wall clock)                  5,231
1.0: own checks and sign-off                  1,454
1.1: patched synthesis                        78
1.1: netlist patch                            48
1.1: patch route                              619
1.1: extraction (2)                           80
1.1: timing rounds 1 and 2                    1,566
1.1: final                                    161
1.1: own checks, start, planted fault and     1,566
sign-off
1.2: patched synthesis                        77
1.2: connection edits                         7
1.2: scratch-session route and splice         76
1.2: final                                    183
1.2: own checks, start, held wires and        265
planted fault
1.2: sign-off                                 1,178
1.2: hand-off views and their checks          1,817
Whole run                                     11,386
============================================  ========

Verdicts
========

The three sign-offs ran with the release bars and compared the lock.
Release 1.0 gave **SIGNOFF PASS fanbeam: 30 passed; not applicable: frozen,
rebuilt, levels, faults**, with the figures of run 11. Release 1.1 gave
**SIGNOFF PASS fanbeam_eco: 32 passed; not applicable: rebuilt, levels**,
with the figures of run 14. Release 1.2 gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 272 s
    PASS  frozen       11 of 11 items passed, 335 s
    PASS  drc          3 of 3 items passed, 963 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
    PASS  equiv        6 of 6 items passed, 971 s
    PASS  lvs          12 of 12 items passed, 1000 s
    PASS  mutants      2 of 2 items passed, 1104 s
          note: survivor 27 (all): build/metal/src/rtl/sequencer.sv:930: u_sequencer.slot_issue is never reset
          note: survivor 95 (control): build/metal/src/rtl/sequencer.sv:930: u_sequencer.active_gated is never reset
          note: survivor 104 (control): build/metal/src/rtl/sequencer.sv:794: u_sequencer.any_used_q stuck at 1
    PASS  rtl          7 of 7 items passed, 1122 s
          note: not a full proof: 39 of 30434 compare points rest on 20000 random cycles (u_ramp_filter.acc_q[10], ...)
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       1 of 1 items passed, 55 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fanbeam_metal: 32 passed; not applicable: rebuilt, levels

Under the release bars DRC left out the kit's extra rules on all three
designs and checked no density. Run 16's sign-off of the identical GDS ran
them (862 rules) with no violation. Every figure of 1.2's sign-off equals
run 16's but the RTL simulation's run time, and so does every slack row in
both modes at every corner.

The start and own checks of 1.2 printed, among their lines:

::

    PASS build/eco/flow/final.odb is release 1.1's (run 15)
    PASS the locked bench also catches the planted fault
    PASS every net but the 17 edited ones keeps its pins and wiring, the 2189 clock nets included
    PASS  clk    insertion 2.246 ns at g_lane[1].u_lane/view_words_q[0]$_DFFE_PP_/CLK, limit 2.700 ns
    PASS  clk    skew 0.292 ns, earliest at g_lane[0].u_lane/weight_q4[9]$_DFF_P_/CLK, limit 0.600 ns
    PASS  hold cells take 1.44 % of standard-cell area, limit 8.00 %
    PASS  8 chains of 1168 to 1169 flops shift without X
    PASS  latency: 13 to 13 cycles from slot issue to bank write over 1058816 pixel updates, limit 20

Figures
=======

Slack by mode and corner (ns), each release on the views that its
sign-off reads:

======  ====================  =========  =========  =========  ========  ========  ========
Mode    Corner                1.0 setup  1.1 setup  1.2 setup  1.0 hold  1.1 hold  1.2 hold
======  ====================  =========  =========  =========  ========  ========  ========
func    slow_1p08V_125C       +0.099     +0.050     +0.053     +0.181    +0.161    +0.161
func    typ_1p20V_25C         +1.666     +1.574     +1.573     +0.095    +0.080    +0.080
func    fast_1p32V_m40C       +2.378     +2.307     +2.307     +0.041    +0.030    +0.030
shift   slow_1p08V_125C       +3.439     +2.997     +2.996     +0.181    +0.161    +0.161
shift   typ_1p20V_25C         +5.263     +5.012     +5.011     +0.095    +0.080    +0.080
shift   fast_1p32V_m40C       +6.311     +6.172     +6.171     +0.041    +0.031    +0.031
======  ====================  =========  =========  =========  ========  ========  ========

1.2's ``frozen`` figures: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 17. The layers that changed are Metal1 to
Metal5 and Via1 to Via4, nine masks; Cont, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are kept (``frozen`` ``layers``), as is every base layer.

The window-request ports, worst setup slack at the slow corner in the func
mode (ns). ``win_ready`` carries 4.3 ns of input delay in 1.1 and 1.2, 1.0
ns more than the acquisition buffer's budget; ``win_valid`` is given on its
3.3 ns budget (1.2's sign-off reads +0.151 ns against its 6.3 ns margin):

=================================  ======  ======  ======
Port                               1.0     1.1     1.2
=================================  ======  ======  ======
``win_ready`` (input)              +0.099  +1.704  +1.132
``win_valid`` (output)             +3.464  +0.838  +3.151
``win_view`` (output)              +3.032  +2.941  +2.940
``win_first`` (output)             +3.067  +2.748  +2.746
``win_count`` (output)             +3.223  +3.009  +2.992
=================================  ======  ======  ======

The mean register clock arrivals of sign-off (ns):

======  =====  ========  ========  ========  ==========  ==========
Corner  Clock  1.0       1.1       1.2       1.2 - 1.1   1.2 - 1.0
======  =====  ========  ========  ========  ==========  ==========
slow    clk    1.98544   1.98509   1.98511   +0.00002    -0.00033
slow    hclk   0.69549   0.69527   0.69527   +0.00000    -0.00022
typ     clk    1.23773   1.23704   1.23705   +0.00001    -0.00068
typ     hclk   0.43708   0.43682   0.43682   +0.00000    -0.00026
fast    clk    0.81071   0.81013   0.81014   +0.00001    -0.00058
fast    hclk   0.29429   0.29406   0.29406   +0.00000    -0.00023
======  =====  ========  ========  ========  ==========  ==========

Worst setup endpoints by class at the slow corner (``timing-tables``):
register read +0.053 ns (``u_control_regs/reg_rdata[12]``), filter and
linearizer +0.105 ns, SRAM output +0.133 ns, output port +0.151 ns
(``win_valid`` against its margin), input port +0.165 ns (``proj_view``),
edge fitter +0.193 ns, lane arithmetic +0.235 ns; hold at the fast corner:
SRAM input +0.030 ns, scan shift path and filter +0.041 ns, input port
+0.058 ns. Other figures: power 75.27 mW at the workload, static IR drop
0.238% (VDD) and 0.230% (VSS), cell area 1,415,845 um2, utilization 59.8%.

Views
=====

The views of 1.2 were written from its layout and this run's sign-off,
shift-mode models included, and every check passed: ``check-abstract``,
``check-pins``, ``check-models`` (func and shift models at the three
corners, 699 s), ``check-handoff-sdc`` (six sessions agree with sign-off),
``timing-tables`` and ``check-abstract-change`` ("the abstract of 1.2
equals that of 1.1 line for line"). Every view equals run 16's, the GDS
but for its dates (``scripts/compare_gds.py``: 11,278,420 records), so the
integration notes' comparisons, made on run 16's views, hold for this run's.
