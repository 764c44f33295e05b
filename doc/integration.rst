.. ==============================================================================
.. integration.rst: notes for the chip integration of fanbeam
.. ==============================================================================

==========================
fanbeam Integration Notes
==========================

``fanbeam`` is one flat hardened block in IHP SG13G2. It is delivered as a
GDS, a LEF abstract, a netlist, Liberty timing models, SPEF, one SDC per mode
and the cell-list script, all written by ``make handoff`` from the final
layout. The figures in these notes come from the release run named in the
README, and the sign-off figures from its ``signoff run``.

1. Outline and layers
=====================

The block is a rectangle of 2,472.00 x 1,648.08 um (4,074,054 um2) with its
origin at the lower-left corner. The core lies 15.36 um inside the west
and east edges and 15.12 um inside the north and south edges.

Signals are routed on Metal1 to Metal5, and the supply straps are on
TopMetal1. The abstract covers Metal1 to TopMetal1 each with one obstruction
over the whole block, around the pins. TopMetal2 carries nothing and is free
for the chip.

2. Pins
=======

Every signal pin is a 0.20 um wide rectangle on the die edge. The
projection and window-request pins face the acquisition buffer on the west
edge, the result pins face the measurement processor on the east edge, and
the AHB pins with ``hclk`` and ``hresetn`` lie on the north edge. ``clk``,
``rst_n``, the test pins and the scan pins sit in the middle third of the
south edge. The following tables are generated from the abstract and give
each bus's span along its edge.

.. include:: pins.rst

The inputs ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]`` and ``ahb_htrans[0]`` are
not read by the block, and ``res_data[48]`` is tied low.

From release 1.1 the abstract carries each signal pin's antenna figures,
which ``write_abstract_lef`` does not write: ``ANTENNAGATEAREA`` on an input, the
gate area of every cell input on the pin's net, and ``ANTENNADIFFAREA`` on
an output, the diffusion of its driver and of any diode on the net. They
are given without a layer, since the chip's wire meets the same gates on
every layer. Each used input faces one small gate at the pin
(``sg13g2_buf_1`` or ``sg13g2_dlygate4sd1_1``; ``clk`` and ``hclk`` an
``sg13g2_buf_8`` of 0.73 um2), and each output is driven by a buffer with
0.30 to 0.71 um2 of diffusion. Only ``scan_en`` has antenna diodes. The
chip's antenna repair must count a wire onto an input against that gate
area.

3. Timing budgets
=================

Port delays are counted from the mean clock arrival at the block's
registers of the pin's domain, which the hand-off SDC expresses as a
``-reference_pin`` on the register nearest that mean at every corner. The
following table gives the budget outside the block, as input or output
delay, with the driver and load that the block is timed with.

===================================  ======  =======  =========  ========  ======
Pins                                 Clock   Period   Max delay  Min       Driver
===================================  ======  =======  =========  ========  ======
``proj_*``, ``win_ready`` (in)       clk     8.333    3.3 ns     0.0 ns    buf_2
``proj_ready``, ``win_*`` (out)      clk     8.333    3.3 ns     0.0 ns    20 fF
``res_ready`` (in)                   clk     8.333    4.5 ns     0.0 ns    buf_2
``res_valid``, ``res_data`` (out)    clk     8.333    4.5 ns     0.0 ns    20 fF
``ahb_*``, ``hresetn`` (in)          hclk    13.333   6.0 ns     0.0 ns    buf_2
``ahb_hreadyout``, ``hresp``,
``hrdata`` (out)                     hclk    13.333   6.0 ns     0.0 ns    20 fF
``scan_in`` (in, func)               both    8.333    2.0 ns     0.0 ns    buf_2
``scan_in`` (in, shift)              clk     50.0     10.0 ns    0.0 ns    buf_2
``scan_en`` (in, shift)              clk     50.0     10.0 ns    0.0 ns    buf_2
``scan_out`` (out, shift)            clk     50.0     10.0 ns    0.0 ns    20 fF
``test_mode`` (in)                   none    -        static     -         buf_2
``rst_n`` (in)                       none    -        8.0 ns     -         buf_2
===================================  ======  =======  =========  ========  ======

The driver is ``sg13g2_buf_2`` on every input, and the load 20 fF on every
output. ``rst_n`` is bounded by a maximum delay of 8.0 ns to every register
it reaches, without clock latency, and has no hold check. ``scan_en`` is 0
in operation and is timed in the shift mode to every scan flop and clock
gate. ``test_mode`` is set before a test and held through it, and is 0 in
operation, so it is held by case analysis in both modes and timed in
neither. The clock
uncertainty is 0.25 ns (``clk``) and 0.40 ns (``hclk``) for setup and
0.05 ns for hold, and the derates are 5% early and late on cells and nets.

The budgets are firm. In release 1.0, ``win_ready`` reaches the ramp
filter's counters and the window fill through logic without a register, and
leaves only 0.10 ns at the slow corner (-0.0015 ns with the kit's current
cell views), so the acquisition buffer must drive it within its 3.3 ns. From
release 1.1 ``win_ready`` meets only the handshake gate before a register
and keeps 2.70 ns beyond its 3.3 ns budget at the slow corner (run 15,
the release run of 1.1). In release 1.2 it also reaches the request
register's own next-state gates, and keeps 2.13 ns beyond its budget.
``win_valid`` comes from the request register again, through two inverters
and the port buffer, and has 3.15 ns of setup slack on its 3.3 ns output
budget at the slow corner, where release 1.1 had 0.84 ns (section 11).

Paths between ``clk`` and ``hclk`` are bounded by 8.0 ns without clock
latency and have no hold check. Only the register bridge crosses, through
two-flop synchronizers, so the chip needs no relation between the clocks.

4. Clocks and resets
====================

``clk`` and ``hclk`` are asynchronous and may come from unrelated sources.
``hclk`` may stop between AHB transfers, and the core domain runs on.
``hresetn`` must be released in step with ``hclk``, as an AHB bus reset is.
``rst_n`` may be asserted and released asynchronously, and is released
inside the block through its synchronizer. The minimum reset lengths and
the order of the two resets are given in the interface specification,
section 6.

The following table gives the clock insertion from the clock pin to the
registers of each domain, the midpoint of early and late arrival, over
every register and over the port registers (those that capture an input or
launch an output through logic only). The neighbours' trees are balanced
against the mean.

=========  =====  ============  =====  =====  =====
Corner     Clock  Registers     Min    Mean   Max
=========  =====  ============  =====  =====  =====
slow       clk    all (9,246)   1.842  1.985  2.123
slow       clk    ports (345)   1.870  1.993  2.115
slow       hclk   all (117)     0.681  0.695  0.708
slow       hclk   ports (94)    0.681  0.696  0.708
typical    clk    all (9,246)   1.144  1.237  1.339
typical    clk    ports (345)   1.165  1.255  1.333
typical    hclk   all (117)     0.428  0.437  0.446
typical    hclk   ports (94)    0.428  0.437  0.444
fast       clk    all (9,246)   0.735  0.810  0.892
fast       clk    ports (345)   0.761  0.831  0.887
fast       hclk   all (117)     0.288  0.294  0.299
fast       hclk   ports (94)    0.288  0.294  0.299
=========  =====  ============  =====  =====  =====

The figures are release 1.2's, from its release run (run 17), whose views
equal those of the working run (run 16). Release 1.1's (run 15) differ only
in the latest port register of ``clk``, by 0.001 ns at the slow and typical
corners. The counts include the 13 clock pins of
the SRAMs in ``clk``. The means equal sign-off's clock arrival figures and
lie within 0.001 ns of release 1.0's (sections 10 and 11). Release 1.0 had 9,244 ``clk`` registers and 395 ``clk``
port registers, since the ECO changed which registers take ``win_ready``
and launch ``win_valid``. ``make handoff`` writes the table
again as clock_arrivals.txt, with the latest arrival at each corner.

5. Power
========

``VDD`` and ``VSS`` are brought out as upright TopMetal1 straps, 4.0 um wide,
from y = 14.90 to 1,633.18 um. The 33 ``VDD`` straps start at x = 32.26 um and
the 32 ``VSS`` straps at x = 70.06 um, each net at a pitch of 75.6 um, so the
two alternate every 37.8 um. The chip's grid must join every strap at least
at its north and south ends, or cross it with TopMetal2 straps and TopVia2
arrays anywhere along it.

At the workload of the bench's ``workload`` run, at the typical corner, the
block takes 74.15 mW, of which 16.5 mW is clock and 13.6 mW the SRAMs. The
static drop is 0.235% on ``VDD`` and 0.226% on ``VSS``, computed with the
supply entering only at the straps' north and south ends. A denser feed
gives less. The grid's sizes are derived in the specification, section 7.4.

TopMetal2 may cross the block. The kit's rule TM2.bR asks for 5 um between
two TopMetal2 lines where one is wider than 5 um and the two run side by
side for more than 50 um. The block itself has no TopMetal2.

6. Scan
=======

Every flip-flop is a scan flip-flop on one of eight chains, ``scan_in[k]`` to
``scan_out[k]``, shifted at 20 MHz with ``test_mode`` and ``scan_en`` high.
Both clocks are driven from one tester edge in shift. The following table
gives the chain lengths.

=======  =====  ==========================================================
Chains   Flops  Contents
=======  =====  ==========================================================
0 to 2   1,169  ``clk`` flops
3        1,168  116 ``hclk`` flops, the lockup latch, then 1,052 ``clk`` flops
4 to 7   1,168  ``clk`` flops
=======  =====  ==========================================================

The lockup latch (``sg13g2_dllrq_1``) holds the last ``hclk`` bit for half a
cycle, so the two trees need no balance in shift. ``test_mode`` bypasses the
reset synchronizer to ``rst_n`` and opens the clock gates with ``scan_en``.
Both test pins must be held low in operation.

7. Acquisition buffer
=====================

The acquisition buffer must keep to the following rules, which the block
cannot check itself.

1. It answers each window request with exactly the requested samples, in
   channel order, tagged with the request's view and channel.
2. It drops its outstanding response when the block's core reset asserts.
   Samples that it sends after the reset are dropped and counted only while
   no new request is outstanding. A stale sample that happens to carry the
   tags of a new request is taken as valid.
3. For the full rate, its first sample follows the request within the
   acquisition budget of the specification, section 9.4. A later answer
   slows the run and never corrupts it.

8. Views
========

``make handoff`` writes the following views to build/handoff/ from the final
database and the sign-off run, and ``make signoff`` checks them against the
layout and against sign-off.

===============================  ======================  ===================
View                             Corners and modes       Checked by
===============================  ======================  ===================
fanbeam.gds                      layout                  sign-off DRC, LVS
fanbeam.lef                      abstract                ``check-abstract``
fanbeam.v                        netlist                 sign-off
fanbeam_<corner>.spef            slow, typical, fast     sign-off's own
fanbeam_func.sdc,                func and shift          ``check-handoff-sdc``
fanbeam_shift.sdc
fanbeam_<corner>.lib,            func at slow, typical,  ``check-models``
fanbeam_<corner>_min.lib         fast
fanbeam_shift_<corner>.lib,      shift at slow,          ``check-models``
fanbeam_shift_<corner>_min.lib   typical, fast
pins.rst, clock_arrivals.txt     notes                   ``check-pins``
celllist/                        cell list               ``check-cells``
===============================  ======================  ===================

The SPEFs are the files that sign-off extracted. The SDCs stand alone,
with every exception's reason as a comment, and reproduce sign-off's slack
in every mode at every corner. The timing models are written for each
mode, one corner per session. ``write_timing_model`` writes only a
maximum clock-to-output figure, so the output arcs are measured on the
block at five loads from 5 to 200 fF and written as tables of the load. The
``_min`` model holds the minimum clock-to-output delays for hold at the
chip, to be read with ``read_liberty -min`` (or the equivalent of the chip's
timer). Between the load points the tables are interpolated, and the
arrivals at the midpoints stay within 0.010 ns of the block's own at every
corner (measured at every corner from release 1.1). ``rst_n`` is an
asynchronous input, so the models of release 1.1 carry only its pin
capacitance and no timing arc (release 1.0's carry a setup arc to ``clk``
that counts the clock latency), and the chip must bound it as the block
does, by a maximum delay of 8.0 ns from the pin to every register it
reaches, without clock latency (section 3).

From release 1.2 a model of the shift mode is delivered too, written from
fanbeam_shift.sdc with ``test_mode`` held high. Its library is named
``fanbeam_shift_<corner>``, and its arcs are those that the block times in
shift: ``scan_in[3]`` starts its chain at an ``hclk`` flop and has its
setup and hold arcs to ``hclk``, every other scan input to ``clk``. From
release 1.3 ``scan_en`` has setup and hold arcs to both clocks, since it
reaches the scan flops and clock gates of both domains. The
cells check D and the scan input alike, so its arcs lie within 0.4 ps of
the func model's, and what makes shift differ (the 50 ns period, the two
clocks on one tester edge, the 1.5 ns setup uncertainty) is in the chip's
shift constraints. ``check-models`` compares it with the block's own shift
timing at every corner, as it does the func model.

The models are written with the kit's standard-cell Liberty (revision
0.1.4), which release 1.1's sign-off reads too. Release 1.0 is signed off
on the flow scripts' platform copy (revision 0.1.3), whose cells are about
1 to 2% faster.

The cell list is derived from the kit's standard-cell views by
``celllist.py``, which writes approved_cells.txt and the restricted views
to a folder (``python3 celllist.py --kit KIT OUT``, where KIT is the chip's
own ``ihp-sg13g2`` kit folder and defaults to ``$PDK_ROOT/ihp-sg13g2``). The
chip's netlist or database is then checked with ``python3 check_cells.py
--approved OUT/approved_cells.txt DESIGN``, which fails on any master that
is not on the list. The delivered approved_cells.txt is the one the block
was built with.

9. Acceptance
=============

The neighbours' owners are asked to accept the following, none of which the
block's own runs can settle.

1. The abstract: the pin sides and positions of section 2, the full
   obstruction from Metal1 to TopMetal1, and the supply straps of section 5.
2. The clock insertion figures of section 4, against which their trees are
   balanced.
3. The port budgets of section 3, with the acquisition buffer's rules of
   section 7.

10. Changes from 1.0
====================

Release 1.1 is an ECO on release 1.0's layout (specification, section 10):
the window handshake is registered, the block is timed on the kit's current
cell views at every corner, and spare-cell groups fill free sites. The
following table gives what the chip must read again and what stays, with
the differences measured between 1.0's views and 1.1's by
``scripts/compare_views.py`` on 1.0's views, as ``make handoff`` wrote
them from run 11's layout, and on 1.1's from the release run of 1.1 (run
15), whose views equal those of run 14 but for the dates in the SPEF and
GDS.

=============================  ==============  ==========================================================
View or figure                 Chip            Measured change from 1.0
=============================  ==============  ==========================================================
Outline                        stays           none: 2,472.00 x 1,648.08 um
Signal pins                    stays           none: 251 pins with the same direction, layer and shape,
                                               and the same order on their edges
Supply straps, obstructions    stay            none: 33 ``VDD`` and 32 ``VSS`` straps, one obstruction
                                               a layer from Metal1 to TopMetal1
Clock insertion                stays           mean over all sinks within 0.001 ns at every corner
                                               (largest -0.0007 ns, ``clk`` at the typical corner);
                                               ``clk`` sinks 9,244 to 9,246
Abstract (LEF)                 read again      antenna figures added on every signal pin (section 2);
                                               nothing else
Netlist                        read again      233,698 to 234,369 instances (+671): the patch's
                                               cells, repair buffers and 285 spare groups, less
                                               the fill cells that they replace
SPEF, three corners            read again      new extraction of the whole block
Timing models                  read again      ``win_ready`` setup -2.70 ns (slow), -1.62 ns
                                               (typical), -1.03 ns (fast); ``win_valid``
                                               clock-to-output +2.50, +1.41 and +0.79 ns in the
                                               maximum models, still within its 3.3 ns budget;
                                               hold at ``proj_view[3]`` -0.59 ns (slow); clock tree
                                               arcs within 0.008 ns; ``rst_n`` setup arc removed
                                               (section 8); pin capacitance of the ``proj_*`` inputs
                                               up to 11 fF more, since the input buffers of
                                               ``proj_channel`` and ``proj_view`` were upsized
GDS                            read again      patch cells and spare groups on free sites; every
                                               other cell of 1.0 in place but 14 input buffers of
                                               ``proj_channel`` and ``proj_view``, upsized and moved
                                               by up to 25 um
=============================  ==============  ==========================================================

``win_valid`` is now the request register gated by the registered
handshake (specification, section 4.2), one gate after two registers, so
it leaves the block later in the cycle than in 1.0, where it came straight
from a register. It keeps its place in the cycle: it still falls in the
cycle after the handshake.

11. Changes from 1.1
====================

Release 1.2 is a metal-only ECO on release 1.1's layout (specification,
section 11): ``win_valid`` comes from the request register again. The
masks of Metal1 to Metal5 and Via1 to Via4 change (nine masks), and every
base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as they were.
The following table gives what the chip must read again and what stays,
with the differences measured between 1.1's views from its release run
(run 15) and 1.2's from the working run of 1.2 (run 16) by
``scripts/compare_views.py``, ``check-abstract-change`` and sign-off. The
release run of 1.2 (run 17) wrote views equal to run 16's, the GDS but for
its dates (``scripts/compare_gds.py``), and its sign-off gave the same
slack at every endpoint.

=============================  ==============  ==========================================================
View or figure                 Chip            Measured change from 1.1
=============================  ==============  ==========================================================
Outline, signal pins           stay            none: 2,472.00 x 1,648.08 um, 251 pins with the same
                                               direction, layer, shape and order
Abstract (LEF)                 stays           none: equal to 1.1's line for line, antenna figures
                                               included
Base layers                    stay            the same 234,369 instances in the same places, fill
                                               included (sign-off ``frozen``: no cell added, removed,
                                               resized or moved)
Clock insertion                stays           mean over all sinks within 0.00002 ns of 1.1's at every
                                               corner (``clk`` slow +0.000018 ns), and within 0.0007 ns
                                               of 1.0's; the clock nets keep their wiring
GDS                            read again      new wiring of 17 nets on Metal1 to Metal5 and Via1 to
                                               Via4; no shape on TopVia2 or TopMetal2
Netlist                        read again      20 connection edits on 17 nets, 6 of them new; six spare
                                               cells in use; five cells freed, one with its output
                                               open; no instance added or removed
SPEF, three corners            read again      new extraction; the 17 nets and the coupling of their
                                               neighbours differ
Timing models                  read again      ``win_valid`` clock-to-output -2.23 ns (slow), -1.21 ns
                                               (typical), -0.68 ns (fast) in the maximum models;
                                               ``win_ready`` setup +0.94, +0.54 and +0.34 ns and hold
                                               -0.22, -0.13 and -0.07 ns; input capacitance at most
                                               0.3 fF more; clock tree arcs unchanged. Shift-mode
                                               models added (section 8)
=============================  ==============  ==========================================================

The following table gives ``win_valid``'s clock-to-output from ``clk`` at
the SDC's 20 fF load, rising and falling edge, in the maximum and minimum
models of each release.

=========  ===============  ===============  ===============  ===============
Corner     1.0 maximum      1.2 maximum      1.0 minimum      1.2 minimum
=========  ===============  ===============  ===============  ===============
slow       3.212 / 3.101    3.480 / 3.502    3.162 / 3.054    3.418 / 3.442
typical    1.971 / 1.890    2.119 / 2.136    1.934 / 1.855    2.072 / 2.090
fast       1.265 / 1.227    1.365 / 1.374    1.236 / 1.197    1.329 / 1.337
=========  ===============  ===============  ===============  ===============

In release 1.1 the same arcs were 5.706 / 5.589 ns (slow), 3.327 / 3.301 ns
(typical) and 2.047 / 2.020 ns (fast) in the maximum models. 1.2's are
0.27 to 0.40 ns later than 1.0's at the slow corner, since the request
register sits 805 um from the west edge, where 1.0's ``win_valid``
register sat 430 um from it. ``win_valid`` has 3.15 ns of setup slack on
its 3.3 ns budget at the slow corner, against 3.46 ns in 1.0 and 0.84 ns in
1.1.

12. Changes from 1.2
====================

Release 1.3 is a metal-only ECO on release 1.2's layout (specification,
section 13). The channel table's enable registers have no asynchronous
clear, so a core reset changes the table's enables only at ``clk`` edges,
and the shift mode times ``scan_en``. The masks of Metal1 to Metal5 and
Via1 to Via4 change (nine masks), and every base layer, TopVia1,
TopMetal1, TopVia2 and TopMetal2 stay as they were. The following table
gives what the chip must read again and what stays, measured between 1.2's
views and 1.3's, both written in run 21 by the same scripts and SDCs.
1.2's were written with the flow's extraction in place of sign-off's, which
only the SPEF and SDC views take, since 1.2's sign-off did not run there.

=============================  ==============  ==========================================================
View or figure                 Chip            Measured change from 1.2
=============================  ==============  ==========================================================
Outline, signal pins           stay            none: 2,472.00 x 1,648.08 um, 251 pins with the same
                                               direction, use and shape
Abstract (LEF)                 stays           none: equal to 1.2's line for line
                                               (``check-abstract-change``)
Base layers                    stay            the same 234,369 instances in the same places (sign-off
                                               ``frozen``: no cell added, removed, resized or moved)
Clock insertion                stays           mean over all sinks within 0.001 ns of 1.2's (run 17) at
                                               every corner (``clk`` slow 1.985 ns, ``hclk``
                                               0.695 ns); the clock nets keep their wiring
GDS                            read again      new wiring of 4 nets on Metal1 to Metal5 and Via1 to
                                               Via4; no shape on TopVia2 or TopMetal2
Netlist                        read again      3 connection edits on 4 nets: the reset pins of the
                                               three enable registers move from the core reset tree
                                               to two tie-high cells
SPEF, three corners            read again      new extraction; the 4 nets and the coupling of their
                                               neighbours differ
Timing models                  read again      func models: the same 251 pins and 684 arcs, values
                                               within 0.006 ns (``win_ready`` setup at the slow
                                               corner); shift models: ``scan_en`` gains setup and
                                               hold arcs to ``clk`` and ``hclk``
Shift constraints              read again      ``scan_en`` timed with 10 ns of input delay from the
                                               ``clk`` registers, ``test_mode`` alone held at 1
=============================  ==============  ==========================================================

In 1.3's shift model at the slow corner, ``scan_en`` has a setup of 6.15 ns
(rise) and 5.27 ns (fall) and a hold of 0.57 ns and 0.68 ns to ``clk``.
The chip's test logic must drive it within these, as it drives the scan
inputs.

13. Changes from 1.3
====================

Release 1.4 is a metal-only ECO on release 1.3's layout (specification,
section 14). Every register that drives a pin of the channel table loads
only from registers without an asynchronous clear, so a core reset changes
the table's pins only at ``clk`` edges. The masks of Metal1 to Metal5 and
Via1 to Via4 change (nine masks), and every base layer, TopVia1,
TopMetal1, TopVia2 and TopMetal2 stay as they were. The following table
gives what the chip must read again and what stays, measured between 1.3's
views of run 21 and 1.4's of run 22, both written by the same scripts and
SDCs from sign-off's extraction.

=============================  ==============  ==========================================================
View or figure                 Chip            Measured change from 1.3
=============================  ==============  ==========================================================
Outline, signal pins           stay            none: 2,472.00 x 1,648.08 um, 251 pins with the same
                                               direction, use and shape
Abstract (LEF)                 stays           none: equal to 1.3's byte for byte
                                               (``check-abstract-change``)
Base layers                    stay            the same 234,369 instances in the same places (sign-off
                                               ``frozen``: no cell added, removed, resized or moved)
Clock insertion                stays           mean over all sinks equal to 1.3's (run 21) at every
                                               corner (``clk`` slow 1.985 ns, ``hclk`` 0.695 ns);
                                               the clock nets keep their wiring
GDS                            read again      new wiring of 37 nets and none on 3 freed outputs, on
                                               Metal1 to Metal5 and Via1 to Via4; no shape on TopVia2
                                               or TopMetal2
Netlist                        read again      46 connection edits on 40 nets, with 12 spare cells
                                               and 6 tie-high connections (specification, section 14.3)
SPEF, three corners            read again      new extraction; the 40 nets and the coupling of their
                                               neighbours differ
Timing models                  read again      func models: the same 251 pins and 684 arcs, values
                                               within 0.018 ns (``win_count[0]`` clock-to-output at
                                               the slow corner); shift models not compared
SDCs, both modes              stay            none: equal to 1.3's byte for byte
=============================  ==============  ==========================================================

At the ports, a transfer that reaches the core domain in the ``clk`` cycle
in which a run ends is refused as busy (interface specification, section
4.1), and a table access that the core had taken before a core reset may
complete in the first cycle of the reset. Every other behaviour at the
ports is as in 1.3.

14. Changes from 1.4
====================

Release 1.5 is a metal-only ECO on release 1.4's layout (specification,
section 15). A host write to the channel table is performed only while the
linearizer's read request is clear. The masks of Metal1 to Metal5 and Via1
to Via4 change (nine masks), and every base layer, TopVia1, TopMetal1,
TopVia2 and TopMetal2 stay as they were. 1.4's views of run 22 were not
kept, so the following table measures 1.5's views of run 23 against 1.3's
of run 21, which 1.4's equalled in the abstract and the SDCs (section 13),
except where a row names 1.4.

=============================  ==============  ==========================================================
View or figure                 Chip            Measured change
=============================  ==============  ==========================================================
Outline, signal pins           stay            none: 2,472.00 x 1,648.08 um, 251 pins with the same
                                               direction, use and shape
Abstract (LEF)                 stays           none: equal byte for byte to the abstract written from
                                               1.4's layout (``check-abstract-change``) and to 1.3's
Base layers                    stay            the same 234,369 instances in the same places (sign-off
                                               ``frozen`` against 1.4: no cell added, removed, resized
                                               or moved)
Clock insertion                stays           mean over all sinks equal to 1.3's and 1.4's at every
                                               corner (``clk`` slow 1.985 ns, ``hclk`` 0.695 ns); the
                                               clock nets keep their wiring
GDS                            read again      new wiring of 5 nets on Metal1 to Metal5 and Via1 to
                                               Via4; no shape on TopVia2 or TopMetal2
Netlist                        read again      4 connection edits on 4 nets against 1.4, with one
                                               spare MUX2 (specification, section 15.3)
SPEF, three corners            read again      new extraction; the 5 nets and the coupling of their
                                               neighbours differ
Timing models                  read again      func models against 1.3's: the same 251 pins and 684
                                               arcs, values within 0.018 ns (``win_count[0]``
                                               clock-to-output at the slow corner; ``win_ready``'s
                                               setup +0.012 ns); shift models not compared
SDCs, both modes               stay            none: equal to 1.3's byte for byte
=============================  ==============  ==========================================================

At the ports, every behaviour is as in 1.4, cycle for cycle. A host write
that a core reset cuts lands whole at its own address or not at all.
``win_ready`` keeps +1.113 ns of setup with 4.3 ns of input delay at the
slow corner (1.4: +1.126 ns).
