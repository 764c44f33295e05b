.. ==============================================================================
.. run15_release.rst: release run of 1.1
.. ==============================================================================

==============================
Run 15: release run of 1.1
==============================

Commit d1cead4 on a fresh clone whose build folder was empty, with the
project's lock folder beside it so that both sign-offs compared the lock
(the testbench included). ``make signoff SIGNOFF_FLAGS=--release`` built
release 1.0, signed it off with its own checks and, beside it, built the
ECO on 1.0's database, ran its own checks, signed it off and wrote and
checked the hand-off views of its layout. runs/signoff.csv was not
written, since ``--record`` and ``--release`` are refused together, and
both ``record`` checks compared this run's figures with the rows that run
14 wrote (commit 4e8b2df). The run started at 02:13 and ended at
04:48, 2 h 35 min later, with no other run on the machine.

Builds
======

Release 1.0's final database had the sha256 of run 11's
(``check-eco-start``: "build/flow/final.odb is release 1.0's (run 11)").
The ECO's stages then gave a final database equal byte for byte to run
14's, and a GDS equal to run 14's in every record but the library and
structure dates (``scripts/compare_gds.py``, which reads every GDS record
and leaves out only those dates; it failed on the ECO's GDS against 1.0's
and on a copy cut short at 100 kB). The patched synthesis differed from run 14's only in its
source-path attributes (the build folder's path), the netlist patch's
database was equal byte for byte, and the logs of the routing, timing and
final stages matched run 14's line for line but for run times. The netlist
patch printed its lists of register inputs in another order, since it
prints them from a set. Every slack row of sign-off's timing, in both
modes at every corner, equalled run 14's.

The following table gives each stage's time. 1.0's flow stages ran on 6
threads, detailed routing and the ECO rounds on 10. The ECO's branch
started when 1.0's final stage had ended and ran beside 1.0's own checks
and sign-off (``-j 5``); the ECO's sign-off ran on 8.

============================================  ========
Stage                                         Time (s)
============================================  ========
1.0: synthesis                                73
1.0: floorplan, scan, grid                    19
1.0: placement                                311
1.0: clock trees                              136
1.0: clock balance                            91
1.0: global route                             653
1.0: detailed route                           1,050
1.0: extraction (3)                           112
1.0: ECO rounds 1, 2 and 3                    2,056
1.0: final                                    152
1.0: flow total, with the kit's views          4,654
1.0: own checks and sign-off                  1,352
ECO: patched synthesis                        68
ECO: netlist patch                            37
ECO: patch route                              578
ECO: extraction (2)                           75
ECO: timing round 1                           822
ECO: timing round 2                           713
ECO: final                                    162
ECO: own checks, start and planted fault      222
ECO: sign-off                                 917
ECO: hand-off views and their checks          1,038
Whole run                                     9,295
============================================  ========

Verdicts
========

Both sign-offs ran with the release bars and compared the lock (3 of 3
items). Release 1.0 gave **SIGNOFF PASS fanbeam: 30 passed; not
applicable: frozen, rebuilt, levels, faults** in 1,159 s, with the
figures of runs 9 to 11. The ECO gave **SIGNOFF PASS fanbeam_eco: 32
passed; not applicable: rebuilt, levels** in 917 s:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 153 s
    PASS  frozen       7 of 7 items passed, 291 s
    PASS  mutants      2 of 2 items passed, 788 s
          note: survivor 27 (all): build/eco/src/rtl/sequencer.sv:926: u_sequencer.slot_issue is never reset
          note: survivor 95 (control): build/eco/src/rtl/sequencer.sv:926: u_sequencer.active_gated is never reset
          note: survivor 104 (control): build/eco/src/rtl/sequencer.sv:794: u_sequencer.any_used_q stuck at 1
    PASS  lvs          12 of 12 items passed, 811 s
    PASS  drc          3 of 3 items passed, 847 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       1 of 1 items passed, 70 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fanbeam_eco: 32 passed; not applicable: rebuilt, levels

Under the release bars the DRC check left out the kit's extra rules on
both designs, as it did in run 11, and it checked density on neither.
Run 14's sign-off of the same GDS, without the release bars, gave no note
of left-out rules and passed DRC in 2,374 s.

Every own check passed on both layouts. The ECO's lines:

::

    PASS  clk    insertion 2.246 ns at g_lane[1].u_lane/view_words_q[0]$_DFFE_PP_/CLK, limit 2.700 ns
    PASS  clk    skew 0.292 ns, earliest at g_lane[0].u_lane/weight_q4[9]$_DFF_P_/CLK, limit 0.600 ns
    PASS  hclk   insertion 0.753 ns at u_reg_bridge/u_core_up_sync/q$_DFF_P_/CLK, limit 2.700 ns
    PASS  hclk   skew 0.028 ns, earliest at u_reg_bridge/held_wdata[10]$_DFFE_PP_/CLK, limit 0.600 ns
    PASS  hold cells take 1.44 % of standard-cell area, limit 8.00 %
    INFO  utilization              0.5978 in build/eco/flow/final.odb, fill and decap left out
    check_cells: PASS
    check_tm2: PASS
    PASS  8 chains of 1168 to 1169 flops shift without X
    PASS  proj_ready, win_valid, res_valid, ahb_hreadyout, ahb_hresp known for 256 clk cycles after the resets
    PASS  latency: 13 to 13 cycles from slot issue to bank write over 1058816 pixel updates, limit 20
    PASS build/flow/final.odb is release 1.0's (run 11)
    PASS the locked bench does not catch the planted fault

Figures
=======

Slack by mode and corner (ns), release 1.0 on its platform views and the
ECO on the kit's:

======  ====================  =========  =========  ========  ========
Mode    Corner                1.0 setup  ECO setup  1.0 hold  ECO hold
======  ====================  =========  =========  ========  ========
func    slow_1p08V_125C       +0.099     +0.050     +0.181    +0.161
func    typ_1p20V_25C         +1.666     +1.574     +0.095    +0.080
func    fast_1p32V_m40C       +2.378     +2.307     +0.041    +0.030
shift   slow_1p08V_125C       +3.439     +2.997     +0.181    +0.161
shift   typ_1p20V_25C         +5.263     +5.012     +0.095    +0.080
shift   fast_1p32V_m40C       +6.311     +6.172     +0.041    +0.031
======  ====================  =========  =========  ========  ========

The ``frozen`` figures were cells_added 1,745, cells_removed 201,
cells_resized 17, cells_moved 14 and nets_rerouted 1,429, as in run 14.
The mean register clock arrivals of sign-off, ECO against release 1.0:

======  =====  ========  ========  ==========
Corner  Clock  1.0 (ns)  ECO (ns)  Difference
======  =====  ========  ========  ==========
slow    clk    1.98544   1.98509   -0.00035
slow    hclk   0.69549   0.69527   -0.00022
typ     clk    1.23773   1.23704   -0.00069
typ     hclk   0.43708   0.43682   -0.00026
fast    clk    0.81071   0.81013   -0.00058
fast    hclk   0.29429   0.29406   -0.00023
======  =====  ========  ========  ==========

The window-request and projection ports, worst setup slack at the slow
corner in the func mode (ns). ``win_ready`` carries the ECO's input delay
of 4.3 ns, 1.0 ns more than the acquisition buffer's 3.3 ns budget, and
the outputs their 3.3 ns budgets:

=================================  ======  ======
Port                               1.0     ECO
=================================  ======  ======
``win_ready`` (input)              +0.099  +1.704
``win_valid`` (output)             +3.464  +0.838
``win_view`` (output)              +3.032  +2.941
``win_first`` (output)             +3.067  +2.748
``win_count`` (output)             +3.223  +3.009
``proj_view`` (input)              +1.699  +0.165
=================================  ======  ======

The 1.0 column is release 1.0's sign-off with its 3.3 ns input delay at
``win_ready``. On the ECO's views 1.0 read -0.0015 ns there (run 12).
``win_ready`` reaches ``u_linearizer/start_q`` (+1.704 ns) and
``u_sequencer/fill_start`` (+1.758 ns) through the handshake gate only.

Other figures: power 75.274 mW at the workload (1.0: 74.149 mW), static IR
drop 0.238% (1.0: 0.235%), 0 DRC and router violations, cell area
1,415,845 um2 (1.0: 1,401,635 um2), utilization 59.8%.

The flow against sign-off in the func mode (ns), both on the kit's views,
from ``timing-tables``:

======  =====  ======  ========  ===============
Corner  Check  Flow    Sign-off  Flow - sign-off
======  =====  ======  ========  ===============
slow    setup  +0.050  +0.050    +0.000
slow    hold   +0.161  +0.161    -0.000
fast    setup  +2.326  +2.307    +0.020
fast    hold   +0.030  +0.030    +0.000
======  =====  ======  ========  ===============

Setup endpoints at sign-off, slow corner, by class, within 0.5 ns of the
clock (worst first), from ``timing-tables``. The slack rows equal run 14's.
The next step is the one for a later change that needs margin in the
class; 1.1 needs none. The paths were read in the flow's timing of the
final database (within 0.02 ns of sign-off's).

=======================  =========  ======  ========================================================  ============================================================
Class                    Endpoints  Worst   Worst endpoint and its startpoint                         Next step
=======================  =========  ======  ========================================================  ============================================================
register read            1,875      +0.050  ``u_control_regs/reg_rdata[12]`` from                     Address decode: a ``nor2_2`` drives 188 fF at 1.22 ns slew
                                            ``u_reg_bridge/reg_addr[2]``                              into three ``buf_1`` in series (2.5 ns of the path). Upsize
                                                                                                      the driver and replace the chain by one ``buf_4``
filter and linearizer    1,917      +0.105  ``u_ramp_filter/acc_q[32]`` from                          45 stages of the accumulator's adder, where one ``o21ai_1``
                                            ``u_ramp_filter/low_product_q[0][29]``                    drives 79 fF at 1.21 ns slew (1.01 ns). Upsize it
SRAM output              256        +0.133  ``u_bank/a_dout[30]`` of bank 1 from the SRAM's           The macro's access time (6.97 ns) is the path, with two
                                            ``A_DOUT[30]``                                            buffers after it. Nothing in logic; the bank's clock would
                                                                                                      have to lead, which the frozen clock tree excludes
input port               361        +0.165  ``u_linearizer/samples_left[1]`` from ``proj_view[1]``    The ECO's tag check after the upsized input buffer
                                                                                                      (``nor4_1`` and ``o21ai_1`` at 0.4 ns slew). Upsize the
                                                                                                      patch's cells, which are not frozen
edge fitter              499        +0.193  ``u_inner_divider/remainder[24]`` from bank 2's           The bank register's output drives 0.2 pF at 1.16 ns slew
                                            ``a_dout[30]`` register                                   (1.14 ns). Split its net with a buffer
lane arithmetic          1,805      +0.235  ``g_lane[1].u_lane/value_q8[15]`` from the window's       The window register's output (0.64 ns slew) and a ``buf_2``
                                            ``b_dout[9]`` register                                    of 0.59 ns. Upsize that buffer
sequencer                877        +0.316  ``u_sequencer/gate_pixel[11]`` from                       A ``nor2_1`` of the fitter's line count at 1.01 ns slew
                                            ``u_edge_fitter/lines_left[1]``                           (1.14 ns). Upsize it
clock gating             157        +0.328  ``g_harden[4].u_clock_gate/u_icg/GATE`` of the control    Enable from the register address; the path was not read in
                                            registers from ``u_reg_bridge/reg_addr[4]``               this run. None planned at 0.33 ns
=======================  =========  ======  ========================================================  ============================================================

Hold at the fast corner has one class within 0.05 ns, the SRAMs' data
inputs (+0.030 ns at bank 3's ``B_DIN[25]``, 44 of the 50 worst
endpoints), on paths of release 1.0 that the ECO did not change. Release
1.0's hold WNS was +0.041 ns on the platform's views. The next step, if a
later change takes that margin, is a delay cell at the pin.

Spare cells
===========

The ECO's final database holds 285 spare groups, 143 of kind a and 142 of
kind b (specification, section 10.3), each a ``sg13g2_tielo`` with four
logic cells whose inputs it ties and whose outputs are open:

=======================  =====
Cell                     Count
=======================  =====
``sg13g2_inv_2``         143
``sg13g2_nand2_1``       143
``sg13g2_nor2_1``        143
``sg13g2_a21oi_1``       143
``sg13g2_inv_1``         142
``sg13g2_buf_2``         142
``sg13g2_mux2_1``        142
``sg13g2_o21ai_1``       142
``sg13g2_tielo``         285
=======================  =====

runs/run15_spares.txt lists every group with its kind, its centre and the
place of each cell. It is generated by ``scripts/spare_list.py`` from the
run's final database, and the script failed on release 1.0's database,
which holds no spare group. Sign-off's ``structure``, ``lvs``,
``antenna`` and ``placement`` checks and the project's ``check-cells``
passed with the groups in the layout.

Hand-off views
==============

``make handoff`` wrote the views from the ECO's layout, and every
hand-off check passed:

::

    PASS  antenna figures        251 signal ports, 252 LEF figures compared within 0.001 um2, 0 wrong, missing or underivable
    PASS  TopMetal2 free         LEF pins 0, LEF OBS 0, GDS shapes on 133/*/134/* 0, database special wires 0 and block pins 0
    PASS doc/pins.rst equals the table of this abstract
    check_models: PASS at slow typ fast in 353 s
    handoff_sdc: PASS, func and shift written to build/handoff
    PASS tables written
    own checks open: none
    failed: none

Every view equals the one that run 14's build wrote: the abstract, the
netlist, the six timing models, the two SDCs, the pin table, the clock
arrival table and the cell list byte for byte, the SPEFs but for their
date line, and the GDS but for its dates (``scripts/compare_gds.py``).
``scripts/compare_views.py`` against release 1.0's views gave
runs/run14_view_changes.txt again, line for line, so the integration notes'
section 10 stands as measured.

Not run or not checked
======================

- The DRC check under the release bars left out the kit's extra rules and
  checked no density, as noted above; run 14 ran the extra rules on the
  same GDS without that note.
- Three mutants survive the patched bench, all in the sequencer, as in run
  14 (runs/mutants.rst); the mutant bars are met.
- The ``rtl`` check (the patched RTL against the synthesized netlist)
  notes 38 of 30,434 compare points, the ramp filter's accumulator among
  them, resting on 20,000 random cycles rather than a proof. Release 1.0's
  run notes 36 of 30,428. ``equiv`` on the final netlist passed without
  such a note.
