.. ==============================================================================
.. run04_global_route.rst: global route of the committed RTL after the tree
.. ==============================================================================

==========================================
Run 4: global route after the tree
==========================================

Commit 4c216b5, whose RTL is that of commit cd8863d, with 6 threads. The
databases were rebuilt from synthesis by ``make cts`` (12 minutes) and then
routed globally by ``make grt`` (``flow/grt.tcl``). Detailed routing, fill and
stream-out (``flow/drt.tcl``, ``flow/final.tcl``, ``make route final``) were
not run on this design, because global-route timing is not met.

Clock tree
==========

The tree stage gave the following figures at the slow corner with placement
parasitics (``scripts/clock_report.tcl``, ``scripts/hold_area.py``). Both
checks passed.

======  =====  ========  =====  ======  =====  ==============
Domain  Sinks  Earliest  Mean   Latest  Skew   SRAM clock pins
======  =====  ========  =====  ======  =====  ==============
clk     9,244  2.165     2.322  2.440   0.275  2.282 to 2.385
hclk      117  0.771     0.779  0.787   0.016  none
======  =====  ========  =====  ======  =====  ==============

Hold repair with a margin of 0.08 ns added 1,497 cells (1,484
``sg13g2_dlygate4sd1_1``), 21,802 um2 or 1.58% of the 1,378,327 um2 of
standard cells.

::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow         -0.144       -0.398      0.194        0.000
    fast          2.245        0.000      0.078        0.000

Global route
============

The stage places an ``sg13g2_antennanp`` beside each SRAM input and beside
each gate that an SRAM output drives (2,391 diodes), since the SRAM LEFs carry
no antenna values. It then routes Metal2 to Metal5 with layer adjustments of
0.65 on Metal2, 0.50 on Metal3 and 0.15 on Metal4 and Metal5, on the floorplan's
tracks (0.48 um in x, 0.42 um in y). TopMetal1 and TopMetal2 carry no signals.
Repair with global-route parasitics follows (``repair_design``, then
``repair_timing`` for setup and for hold with a margin of 0.03 ns, each with
an incremental reroute), and ``repair_antennas`` with 5 iterations.

The router needed 13 extra iterations and ended without overflow.

=======  ========  =======  =====  ========
Layer    Resource  Demand   Usage  Overflow
=======  ========  =======  =====  ========
Metal2   262,131   131,478  50.2%  0
Metal3   485,845   260,715  53.7%  0
Metal4   643,365   121,544  18.9%  0
Metal5   820,796   138,025  16.8%  0
=======  ========  =======  =====  ========

The wire length is 6,443,935 um. Antenna repair added 202 diodes and 61
jumpers, and ``check_antennas`` then found no violation. The congestion map
(``7_grt.png``) is densest west of the banks and east of the channel SRAM.

Timing with propagated clocks and global-route parasitics:

::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    before repair
    slow         -1.842     -475.211     -0.175       -0.467
    fast          2.087        0.000     -0.404      -25.128
    after repair
    slow         -0.223       -1.378      0.102        0.000
    fast          2.064        0.000     -0.038       -1.116

The stage took 1,094 s, of which repair took 673 s. The first version of the
stage, without repair, took 363 s (global route 78 s) and gave nearly the same
figures as the column before repair.

Diagnosis
=========

Before repair the worst setup path, into the filter's ``window``, had a
``sg13g2_nor3_1`` driving 0.152 pF with a slew of 2.9 ns, and the launching
register's clock arrived 0.68 ns after the capturing one. ``repair_design``
found only 18 slew and 26 capacitance violations, and ``repair_timing`` left
5 endpoints failing.

The tree does not hold its balance under global-route parasitics. With
``scripts/clock_report.tcl`` changed only to estimate from the global route
(a copy outside the repository), the database before repair gives:

======  =====  ========  =====  ======  =====  ==============
Domain  Sinks  Earliest  Mean   Latest  Skew   SRAM clock pins
======  =====  ========  =====  ======  =====  ==============
clk     9,244  2.037     2.246  2.754   0.717  2.093 to 2.752
hclk      117  0.753     0.764  0.774   0.020  none
======  =====  ========  =====  ======  =====  ==============

Insertion (2.754 ns against 2.7) and skew (0.717 ns against 0.6) then break
the limits of the customer's requirements, section 5. The latest sink is
``u_control_regs/pin_ren``, and one SRAM clock pin arrives at 2.752 ns. The
pad buffers were sized from placement estimates, and the clock nets have
neither a non-default rule nor a layer of their own. Before repair the worst
hold misses at the fast corner were at the channel SRAM's ``A_DIN`` pins,
whose clock arrived 0.63 ns after the launching register's. After repair the
worst is a scan shift path between two neighbouring bits of the sequencer's
``acc``, with 0.51 ns between their clock arrivals.

After repair the worst path ends at ``low_product_q[1][5]`` in the filter and
runs through 34 ``rebuffer`` cells in series (``sg13g2_buf_1``, about 4 ns).
``repair_timing`` built 151 such cells in all. Removing them with
``remove_buffers`` on the saved ``7_grt.odb`` failed three times in scratch
sessions. Inside ``global_route -start_incremental`` the session was killed
at 49 GB of memory before it reported anything. Without the incremental mode
it crashed in ``grt::GlobalRouter::removeNet``, and after a fresh
``global_route`` and ``-start_incremental`` it crashed there too.

That fresh global route of the repaired database read a setup WNS of -0.930 ns
at the slow corner, against -0.223 ns in the stage's own session after its
incremental reroute. Slack at global route therefore moves by some 0.7 ns
with the routes that the clock and the long nets happen to get.

Open points
===========

* Balance the tree on global-route parasitics, or route the clock nets first
  with a non-default rule on Metal4 and Metal5, and bring clk insertion and
  skew back under 2.7 and 0.6 ns.
* Keep ``repair_timing`` from building ``rebuffer`` chains, or remove them
  in the stage's own session before the reroute, since ``remove_buffers``
  crashes on a database that holds global routes.
* Close setup at the slow corner and hold at the fast corner at global route
  with margin, then run ``make route final``. Detailed routing, the router's
  violation count, fill, ``final.odb`` and ``final.gds`` were not reached.
* ``flow/final.tcl`` was tried once on the unrouted global-route database in
  a scratch folder. The GDS kept its supply vias (53,039 via cells in the top
  cell), pins came out on datatype 2 with labels on datatype 25, and TopVia2
  and TopMetal2 held no shape. Extraction then stopped the stage, as it
  should on a database without wires.
