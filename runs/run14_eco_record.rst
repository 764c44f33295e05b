.. ==============================================================================
.. run14_eco_record.rst: the ECO meets setup; its sign-off and record
.. ==============================================================================

=====================================================
Run 14: the ECO meets setup; its sign-off and record
=====================================================

Run 14 reworked the ECO after run 13's setup miss and rebuilt its stages
(``make -o build/flow/final.stamp eco-final``) on the working build folder,
which holds run 11's release 1.0 database (same sha256, ``make
check-eco-start``). The stage scripts and the configuration of the final
build and its sign-off are those of commit 4e8b2df, which recorded it; the
sign-off ran with ``--record``, and this record and runs/signoff.csv give
its figures. It is not the release run of 1.1,
which starts from an empty build folder.

Causes of run 13's miss
=======================

Run 13's worst path (-2.093 ns at the slow corner) was read stage by stage
on its final database with its extraction:

- The handshake register sat with the sequencer (x = 617 um), and its 50
  loads, 43 of them in the linearizer's tag check 400 um to the west,
  were reached through six buffers, 2.5 ns from its clock pin.
- The tag check behind it was 13 gates deep. The synthesis had shared one
  comparator and one incrementer between the two candidates (the held
  request and the request starting), with the registered start as their
  operand select, so the start ran ahead of the compare and the carry
  chain.
- The patch's nets detour. The tag check's registers lie at x = 17 to 170
  um in the channel between the control registers' SRAM (y = 726 um and
  up) and the cells below it, which release 1.0 fills. The patch's cells
  found free sites up to x = 438 um, and its nets route around: the
  extracted wire capacitance of the 252 linearizer patch nets summed to
  1.70 times their placement estimate, and up to 6 times on single nets.
  The repair rounds estimate each net that they change from placement, so
  round 2 read +0.054 ns where extraction then read -2.093 ns.

Changes
=======

================================================  ==================================================
Change                                            File
================================================  ==================================================
The linearizer registers the handshake            eco/rtl.patch (linearizer, sequencer)
(``req_start``, as in release 1.0) itself, next
to its request registers; the sequencer
registers it for the fill only
Each tag-check candidate a kept net, selected by  eco/rtl.patch (linearizer); the planted fault
and-or terms                                      eco/faults/early_sample_dropped.patch follows it
Registers that release 1.0's flow removed as      eco/netlist_patch.py
dead (``lin_channel``, read only by an
assertion) stay out, after a trace through the
hierarchy shows that nothing live reads them
New flops placed with the patch's cells first;    eco/place_route.tcl
leaf and scan position nearest to that place
Each round sizes on the extracted parasitics      eco/timing.tcl
first; the rest of round 1 on placement
estimates with the signal wire scaled by 1.70;
round 2 only sizes
Released cells that repair upsizes are            eco/timing.tcl; signoff/fanbeam_eco.toml
legalized, listed in the round's report and in
the frozen table
================================================  ==================================================

The linearizer's synthesis now reaches its deepest register from the start
register through a select, the accept term and the register's input mux.
The patched bench (16 items) and the faults check passed on the patched
RTL, and ``make eco-fault-locked`` showed the locked bench missing the
planted fault (the faults check failed there with "no item of bench went
from pass to fail").

The first form of the patch stage's dead-register trace stopped at the
linearizer's output port and failed on ``lin_channel`` ("drives port
lin_channel"); the trace now follows ports up and down the hierarchy.

Stages
======

The netlist patch took 265 linearizer and 23 sequencer cone cells and added
three flops; it removed 201 released cells (the win_valid flop and 200
gates left without loads). The new flops and their places in the final
build:

========================================  =================  =====  ===========  ==========  ============
Flop                                      clk leaf           Sinks  Arrival      Distance    Scan chain
                                                                    (ns, slow)   (um)
========================================  =================  =====  ===========  ==========  ============
``u_linearizer/start_q``                  clk_leaf_870_net   8      2.080        74.6        1
``u_sequencer/fill_start``                clk_leaf_961_net   8      2.150        114.5       3
``u_sequencer/request_pending``           clk_leaf_1009_net  8      2.133        72.9        4
========================================  =================  =====  ===========  ==========  ============

Each leaf is driven from ``clk`` through buffers only, its arrival lies
within 0.05 ns of the mean register arrival (2.104 ns with release 1.0's
extraction), and the chains hold 1,168 and 1,169 flops. The patch stage
placed 291 cells and routed 399 nets again with no router violation and no
antenna net.

The flow's timing after each stage, with propagated clocks, at the slow
corner for setup and the fast corner for hold. Rows marked "estimates"
are the repair's own reading, with placement estimates on the nets that
it changed; the others are extracted.

==============================================  =========  =========  ========
Stage                                           Setup WNS  Setup TNS  Hold WNS
==============================================  =========  =========  ========
Patch routed (e2_route)                         -3.335     -39.056    +0.030
Round 1, after sizing                           -0.460     -0.531
Round 1, end of repair (estimates)              +0.031
After round 1 (e3_timing1)                      -3.299     -50.099    +0.030
Round 2, after sizing                           -1.080     -10.959
Round 2, end of repair (estimates)              -0.653
Final (after round 2)                           +0.050     0.000      +0.030
==============================================  =========  =========  ========

Round 1 upsized 31 cells on extracted parasitics and then 6 more with 4
buffers on estimates; its legalization and routing gave back most of the
gain, since the upsized cells moved to free sites further out. Round 2
upsized 42 cells and added no buffer, and its routed result met setup.
Round 1 resized 14 of release 1.0's west input buffers (11 moved), round 2
six (3 moved). Against release 1.0, 14 released cells moved and 3 more were
resized in place, all of them input buffers of the ``proj_channel`` and
``proj_view`` pins, moved by up to 25 um (``input24762``, 25.0 um east);
the moved ones are listed in the frozen table with their reason. Every other released cell kept its master and place.

The first build of this run chose a leaf behind a clock gate
(``sg13g2_slgcp_1``) for the handshake register. Its sign-off failed
``equiv`` and ``rtl`` on that register's next state and every gate-level
run of the final netlist, which repeated the first window request; the
other checks that had finished passed, among them ``slack``, ``frozen``
and ``lvs``. The leaf query now takes only leaves driven from ``clk``
through buffers, and the stages were built again from the clock leaves on.

Sign-off
========

``signoff run signoff/fanbeam_eco.toml -j 8 --record`` ran on the final
build with signoff/pending empty and gave **SIGNOFF PASS fanbeam_eco: 31
passed; not applicable: rebuilt, levels, record** (record: "14 figures were
written to runs/signoff.csv, not compared"). DRC took 2,374 s of the run.
The checks and their items:

::

    PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, placement 3/3,
          bench 16/16, antenna 1/1, grid 7/7, crossings 8/8, parasitics 3/3,
          electrical 19/19, corners 12/12, slack 42/42, macros 15/15,
          constrained 19/19, clocks 16/16, exceptions 3/3, sdc 21/21,
          frozen 7/7, coverage 12/12, routing 6/6, gatesim 24/24, equiv 6/6,
          power 4/4, ir 2/2, rtl 7/7, mutants 2/2, lvs 12/12, drc 3/3,
          goals 15/15, faults 1/1
    N/A   rebuilt (no [[rebuilt]] view is listed), levels (no hardened
          block), record (written, not compared)

Slack by mode and corner (ns):

======  ====================  =========  ========
Mode    Corner                Setup WNS  Hold WNS
======  ====================  =========  ========
func    slow_1p08V_125C       +0.050     +0.161
func    typ_1p20V_25C         +1.574     +0.080
func    fast_1p32V_m40C       +2.307     +0.030
shift   slow_1p08V_125C       +2.997     +0.161
shift   typ_1p20V_25C         +5.012     +0.080
shift   fast_1p32V_m40C       +6.172     +0.031
======  ====================  =========  ========

``win_ready`` keeps +1.704 ns of setup slack at the slow corner with the
ECO's input delay of 4.3 ns (to ``u_linearizer/start_q``; +1.758 ns to
``u_sequencer/fill_start``), so 2.704 ns against the acquisition buffer's
3.3 ns budget, where release 1.0 on the same views read -0.0015 ns (run
12). The worst ``proj_view`` input path reads +0.165 ns.

The ``frozen`` figures were cells_added 1,745, cells_removed 201,
cells_resized 17, cells_moved 14 and nets_rerouted 1,429; the check noted
that frozen.except allows 215 placement changes and 4 clock-tree changes.
The mean register clock arrivals against release 1.0's:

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

Other figures of the run: power 75.274 mW at the workload (release 1.0:
74.15 mW), static IR drop 0.238%, 0 DRC and router violations, cell area
1,415,845 um2, utilization 59.8%.

The project's own checks ran on the same build with the ECO's settings and
passed: ``check-clock-final``, ``check-hold-final``, ``check-outline``,
``check-cells``, ``check-tm2``, ``check-scan``, ``check-xstate``,
``check-latency``, and ``check-eco-start`` and ``eco-fault-locked``.

Hand-off views and their checks
===============================

After the sign-off, ``make signoff`` ran on the same build folder with the
two ``signoff run`` commands replaced by a stand-in on the PATH that only
prints its arguments, and with ``OWN_CHECKS=check-tm2`` and
``ECO_START_CHECKS=check-eco-start``, to try the target's two branches
without a second sign-off. It wrote the ECO's hand-off views and ran every
hand-off check on them for real: ``check-abstract`` passed (antenna figures
of the 251 signal pins within 0.001 um2 of the database's), ``check-pins``
passed (doc/pins.rst unchanged), ``check-models`` passed at the slow,
typical and fast corners (350 s), ``check-handoff-sdc`` passed (6 sessions
without warnings, agreeing with sign-off), and ``timing-tables`` wrote its
tables. A first try of the target found two faults in it, both fixed: the
ECO's settings expanded its build folder empty (a simply expanded variable
read before the folder's was set), and the summary stopped the recipe when
no check was open.

The flow against sign-off, func mode (ns):

======  =====  ======  ========  ===============
Corner  Check  Flow    Sign-off  Flow - sign-off
======  =====  ======  ========  ===============
slow    setup  +0.050  +0.050    +0.000
slow    hold   +0.161  +0.161    -0.000
fast    setup  +2.326  +2.307    +0.020
fast    hold   +0.030  +0.030    +0.000
======  =====  ======  ========  ===============

Setup endpoints at sign-off, slow corner, by class (worst first; classes
from 0.5 ns on left out):

=======================  =========  ======  =====================================================
Class                    Endpoints  Worst   Worst endpoint
=======================  =========  ======  =====================================================
register read            1,875      +0.050  ``u_control_regs/reg_rdata[12]``
filter and linearizer    1,917      +0.105  ``u_ramp_filter/acc_q[32]``
SRAM output              256        +0.133  ``u_bank_crossbar/g_bank[1].u_bank_port/u_bank/a_dout[30]``
input port               361        +0.165  ``u_linearizer/samples_left[1]`` from ``proj_view[1]``
edge fitter              499        +0.193  ``u_edge_fitter/u_inner_divider/remainder[24]``
lane arithmetic          1,805      +0.235  ``g_lane[1].u_lane/value_q8[15]``
sequencer                877        +0.316  ``u_sequencer/gate_pixel[11]``
clock gating             157        +0.328  ``u_control_regs/g_harden[4].u_clock_gate/u_icg/GATE``
=======================  =========  ======  =====================================================

The window-request ports at the slow corner: ``win_ready`` +1.704 ns with
4.3 ns of input delay, ``win_valid`` +0.838 ns against its 3.3 ns output
budget, and the projection tags (``proj_view``, ``proj_channel``) +0.165
ns, all in sign-off. The classes other than the input and output ports
are paths of release 1.0 that the ECO did not change.

``scripts/compare_views.py`` compared release 1.0's views (written by
``make handoff`` from run 11's layout on the working build folder, with the
``rst_n`` arc and without antenna figures) with these; its output is
runs/run14_view_changes.txt, and the integration notes' section 10 is taken
from it. The script printed the changed pin and the changed model value
when run once on a copy of 1.0's views with one pin rectangle and one
constraint value altered, and failed on a copy without clock_arrivals.txt.

The layout picture of the ECO's final build is runs/eco_final.png.
