.. ==============================================================================
.. run13_eco_working.rst: first ECO builds on the working build folder
.. ==============================================================================

==================================================
Run 13: first ECO builds on the working build folder
==================================================

The ECO stages (``make eco-final``) were run several times on a build
folder that holds run 11's release 1.0 database (same sha256 as run 11's,
checked by ``make check-eco-start``), between commits c3190cc and cc33d9d,
with fixes to the stage scripts in between. One full sign-off of the ECO's
configuration ran on the fourth build. No build of this run is signed off,
and runs/signoff.csv holds no figures of the ECO yet.

Netlist patch
=============

The patched RTL's synthesis differs from release 1.0's in four modules.
The ramp filter and one seed table come out of the mapper in another
structure, because the synthesis numbers its internal names across the
design, but every register input and output of theirs computes the same
function on the patch stage's random vectors, and nothing of them was
copied. The patch stage printed:

::

    linearizer$fanbeam.u_linearizer: 1495 and 1495 endpoints, 29 differ
    ramp_filter$fanbeam.u_ramp_filter: 2523 and 2523 endpoints, 0 differ
    seed_table$fanbeam.g_lane[0].u_lane.u_seed_table: 11 and 11 endpoints, 0 differ
    sequencer$fanbeam.u_sequencer: 2015 and 2017 endpoints, 9 differ
    output          fill_start[0]: 7 loads from fill_start to eco_u_sequencer_fill_start$_DFF_PN0__Q
    output          win_valid[0]: 1 loads from net24911 to eco_u_sequencer__10974__Y
    removed register u_sequencer/win_valid$_DFFE_PN0P_

On the unplaced patched database, sign-off's equivalence check proved every
register and output against the new synthesis except the two new flops,
whose clock and scan pins were still open (79 s). Independent random
vectors had found only 9 of the linearizer's changed endpoints, because two
buses rarely agree, so the vectors now share bit patterns between buses.

Failures and fixes
==================

The following table gives each failure of the ECO builds, its cause and
the fix.

=============================================  ==============================================  ==================================================
Failure                                        Cause                                           Fix
=============================================  ==============================================  ==================================================
GRT-0010 at the incremental route              Patch cells were unplaced at its start          Legalize the patch cells before the route starts
DPL-0033, fillers over the spares              The placer's site map predated the spares       Legalize again with every cell locked first
ODB-0362, ODB-0370 on held cells               Fillers and spares held during repair           Fillers are never held; spare tie splits unhold
RSZ-3006 in repair_design                      A held load blocks buffering                    Cells on the patch's nets stay free
DPL-0033, resized patch cells overlapping      Every cell locked in legalization               Only release 1.0's cells are locked
Hold -0.008 ns at ``stale_inc`` after two      Placement estimates of the clock leaves hid it  Hold repaired first, on extracted parasitics
rounds
Sign-off ``routing``, ``lvs``: 152 nets open   Nets that the patch created had no guide, so    Such nets are made again inside the incremental
                                               the incremental route skipped them              route; the stage fails on any net without a wire
Setup -4.308 ns once those nets were routed    ``req_start`` with 43 loads ahead of the 9-bit  Linearizer patch forms both checks and next
                                               increment and the compare                       values side by side; repair reached +0.024 ns
DRT-0352 after the diodes of round 1           The diodes' route marked its guides congested   ``repair_antennas -allow_congestion``
=============================================  ==============================================  ==================================================

First ECO sign-off
==================

``signoff run signoff/fanbeam_eco.toml -j 8`` ran on the fourth build, the
one with the 152 unrouted patch nets. It gave SIGNOFF FAIL with 28 checks
passed and ``routing``, ``lvs`` and ``parasitics`` failed, all three on
those nets. Its slack figures (setup +0.055 ns, hold +0.030 ns) leave the
patch nets without wires and are not the ECO's. The checks that do not
depend on those wires passed: lock, design, bench, coverage, mutants,
gatesim, size, structure, equiv, rtl, crossings, frozen, placement, macros,
grid, antenna, power, IR drop, DRC, goals and faults. The figures of the
``frozen`` check were:

==============  =====
Figure          Value
==============  =====
cells_added     1,652
cells_removed   174
cells_resized   0
cells_moved     0
nets_rerouted   1,043
==============  =====

The added cells are the patch's 214 cells, the 1,425 spare cells with their
tie cells and the repair buffers. The clock arrivals of that run stayed
within 0.0004 ns of release 1.0's at every corner and in both domains.

Its ``--record`` flag wrote the ECO's rows to runs/signoff.csv. They were
not committed, since the run's slack does not hold for a routed patch.

State at the end of the run
===========================

The build with the faster linearizer patch ran to a final layout (commit
db8a42c, whose split spare tie has its supplies joined): 277 patch cells, 385
nets routed again in the patch stage, 0 router violations and 0 antenna
nets in every stage, both rounds holding every release 1.0 cell (0
resized). The flow's timing after each stage, at the slow corner for setup
and the fast corner for hold:

==============================  =========  =========  ========
Stage                           Setup WNS  Setup TNS  Hold WNS
==============================  =========  =========  ========
Patch routed, before repair     -3.660     -51.864    +0.030
After round 1                   -2.347     -22.837    +0.030
Final (after round 2)           -2.093     -21.208    +0.030
==============================  =========  =========  ========

Every failing endpoint is a linearizer register behind the handshake
register (``fill_start``, which drives ``req_start``). The worst path runs
from it through three fanout buffers and 12 gates of the patched tag check
and increment to ``expected_channel[8]``. The mapper merged the selection by
``req_start`` into the compare and the increment, so the side-by-side form
of the patch does not survive synthesis, and the patch cells, placed at the
centre of their placed neighbours, drive wires of 40 to 70 fF with
single-drive gates (a ``nor4_1`` takes 1.16 ns). Round 1's repair reached
+0.024 ns on its estimates, and the extraction read -2.347 ns.

The next steps, in order: place the patch cells by an incremental global
placement with the released cells fixed, so that each cone sits between its
sources and its registers; give the handshake register's loads one buffer
tree from the patch stage; and, if the depth remains, rework the patch's
check so that the mapper keeps ``req_start`` as the last select before the
registers. The ECO's sign-off on this build follows below.

Sign-off of the final build
===========================

``signoff run signoff/fanbeam_eco.toml --only`` with every check but
``drc`` (38 minutes on the earlier build, left out for time) and ``record``
ran on that final layout, with its own output folder. It gave SIGNOFF FAIL
with 29 checks passed and only ``slack`` failed:

::

    FAIL  slack        41 of 42 items passed, 140 s
            fail setup/func/slow_1p08V_125C: -2.0922 ns (at least 0), u_sequencer/fill_start$_DFF_PN0_/Q
            to u_linearizer/expected_channel[8]$_DFFE_PP_/D; 19 of 19309 endpoints miss, by 21.2 ns in all
    PASS  routing      6 of 6 items passed, 424 s
    PASS  lvs          12 of 12 items passed, 702 s
    PASS  frozen       7 of 7 items passed, 261 s
            note: placement: frozen.except allows 174 changes
    figures: power_mw=75.277 setup_slack_ns=-2.0922 hold_slack_ns=0.030493

Routing, parasitics and LVS pass now that every patch net is routed. The
``frozen`` figures were cells_added 1,722, cells_removed 174, cells_resized
0, cells_moved 0 and nets_rerouted 1,346. Hold at the fast corner reads
+0.030 ns, setup at the typical and fast corners +1.104 and +2.307 ns. The
mean clock arrivals against release 1.0's (integration notes, section 4):

======  =====  =========  =========
Corner  Clock  1.0 (ns)   ECO (ns)
======  =====  =========  =========
slow    clk    1.985      1.985
slow    hclk   0.695      0.695
typ     clk    1.238      1.237
typ     hclk   0.437      0.437
fast    clk    0.811      0.810
fast    hclk   0.294      0.294
======  =====  =========  =========

The own checks of the ECO's layout (``check-clock-final``,
``check-hold-final``, ``check-outline``, ``check-cells``, ``check-tm2``,
``check-scan``, ``check-xstate``, ``check-latency``) were run on the fourth
build only, where they passed, and not on this one.
