.. ==============================================================================
.. handoff_checks.rst: hand-off view checks and latency run, first runs
.. ==============================================================================

Hand-off view checks and latency run: first runs
================================================

The hand-off views are checked by four scripts after ``make handoff``, and
the pixel update latency by a fifth. Each was first run on the final
database, GDS and sign-off output of run 9 (commit af84aa1), and each was
run once on a deliberately broken input, kept outside the repository, to see
it fail. Every script exits with 0 only on PASS, and with a non-zero status
when a file, a report section or a tool is missing, a line cannot be parsed,
or a session crashes or runs out of time.

Abstract against the layout
---------------------------

``scripts/check_abstract.py`` reads the LEF with a strict reader of its own,
the database with odb and the GDS with KLayout. The LEF size must equal the
die and the GDS boundary (189/4), every block terminal must be a LEF pin of
the same direction, use, layer and rectangles, and nothing else may be a
pin. The ``VDD`` and ``VSS`` pins must equal the TopMetal1 straps. Every
drawn shape of the GDS on Metal1 to Metal5 and TopMetal1 must lie inside the
obstructions and pins of its layer, and TopMetal2 and TopVia2 must be empty
in all three views. The GDS is used for the shapes because it holds the
cells' real layouts, so metal inside the cells counts too. The script first
checks that every instance of the database appears in the GDS with the same
count for each master.

On run 9 it passed in 6.6 s: 253 pins (251 signal and 2 supply), 33 ``VDD``
and 32 ``VSS`` straps, one full obstruction on each layer from Metal1 to
TopMetal1. The bad inputs and what the check printed:

=====================================  ==================================================
Bad input                              Result
=====================================  ==================================================
``ahb_haddr[0]`` moved by 0.96 um      FAIL pins, lacks and extra Metal2 rectangle, exit 1
Metal3 obstruction removed             FAIL OBS Metal3, 484,738 shapes uncovered, exit 1
Metal1 obstruction ending at 1,600 um  FAIL OBS Metal1, 8,871 shapes uncovered, exit 1
One VDD strap dropped, TopMetal2 OBS   FAIL pins, VDD straps and TopMetal2 free, exit 1
Unknown LEF statement                  FAIL line 781: unexpected FOO, exit 2
=====================================  ==================================================

Release 1.1 adds antenna figures. ``write_abstract_lef`` writes none, so
``scripts/antenna_lef.py`` adds to each signal pin the gate area that an
input reaches (``ANTENNAGATEAREA``, the sum of the kit's figures for every
cell input on the pin's net) and the diffusion area that drives an output
(``ANTENNADIFFAREA``, the driver's and any diode's), without a layer, from
the kit's cell and SRAM LEFs and the database's connections. The check
works the figures out again by its own route, reading the kit's LEFs into a
separate database, and compares them within 0.001 um2. On release 1.0's
layout the new abstract passed with 252 figures, and the abstract without
them failed with 252 findings. The bad inputs:

=====================================  ==================================================
Bad input                              Result
=====================================  ==================================================
One gate area 0.1807 to 0.1827 um2     FAIL win_ready: ANTENNAGATEAREA 0.1827 um2, the
                                       database and the kit give 0.1807 um2, exit 1
One diffusion figure removed           FAIL res_valid (OUTPUT) lacks ANTENNADIFFAREA,
                                       expected 0.7086 um2, exit 1
Kit LEF without ``sg13g2_buf_8``'s     antenna_lef.py: clk: sg13g2_buf_8/A has no
gate area                              ANTENNAGATEAREA, exit 1
=====================================  ==================================================

Hand-off constraints
--------------------

``scripts/handoff_sdc.tcl`` writes one SDC per mode from the project's
constraints, with the port delays' reference pins resolved once with all
three corners loaded and written out as pin names. The SDC then sources no
file and branches on nothing. ``scripts/check_handoff_sdc.py`` opens a fresh
OpenSTA session for each mode and corner, reads the hand-off netlist, that
corner's sign-off SPEF and the SDC, fails on any warning or error, and
compares worst setup and hold slack with sign-off's, within 2% of the
``clk`` period (0.167 ns).

On run 9 every mode and corner passed, the func setup slack within 0.001 ns
of sign-off's and every other figure equal. The difference comes from the
reference pin, which sign-off picks at each corner alone. OpenSTA's
warning STA-1010 (no common period of ``clk`` and ``hclk``) does not appear
in the hand-off sessions: sign-off's constraints measure the clock arrival
while the SDC is read, before the crossings' maximum delays exist, and the
search keeps that pairing. The bad inputs:

==========================================  ==========================================
Bad input                                   Result
==========================================  ==========================================
Reference pin and a port renamed            warning 363 and 366, 6 of 6 sessions FAIL
``clk`` setup uncertainty 0.25 to 0.45 ns   func setup off by 0.200 ns, 3 of 6 FAIL
==========================================  ==========================================

Timing models
-------------

``scripts/write_model.tcl`` writes the func-mode model of one corner per
session, and ``scripts/check_models.py`` compares every port arc of the
model with the block's own timing, from the final netlist and the same
SPEF, through a wrapper that instantiates the model under the same clocks,
loads and case analysis. The first models, written by ``write_timing_model``
alone, matched the block's setup, hold and clock latency within 0.0001 ns
at every corner, but every clock-to-output arc failed: the maximum was up
to 0.106 ns late at the slow corner, and the model carried no minimum, so
the chip would have used the late figure for hold. The clock-to-output
arcs were therefore rewritten, as the next section of this record gives.

A model whose ``proj_valid`` setup was scaled by 1.2 failed with
``proj_valid setup rise (clk): block 7.0823, model 6.8822 ns, off by
-0.2001 beyond 0.001``.

Release 1.1 closes three gaps of the model check.

1. Extra arcs. ``write_timing_model`` turned the 8.0 ns maximum delay on
   ``rst_n`` into a setup arc to ``clk`` (-1.182 ns at the slow corner),
   which counts the clock latency. ``write_model.tcl`` now removes every
   setup, hold, recovery and removal arc that the block does not time as a
   clocked check against the same clock, and the check fails on any arc of
   the model that the block's own timing lacks. On release 1.0's models it
   failed with ``the model has a setup arc clk to rst_n that the block's own
   timing lacks``. ``rst_n`` keeps only its pin capacitance.
2. Session messages. The "object 'NULL' not found" messages came from
   ``get_nets -of_objects`` on a top-level port, which returns nothing, so
   every port was taken as unconnected and excused. The port's net now
   comes from its terminal and the messages are gone. Every non-blank line
   of a session log must be the session's summary or on an allow list with
   a reason, which holds only STA-1010 (no common period of ``clk`` and
   ``hclk``). An injected ``timing_sense : sideways;`` failed with ``model
   session message neither parsed nor allowed``.
3. Interpolation. The arrivals at the midpoints between the model's load
   points (12.5, 35, 75 and 150 fF) are compared with the block's at every
   corner, against 0.010 ns, a fifth of the hold uncertainty. On release
   1.0's models the worst error was 5.1 ps (slow and typical, 150 fF) and
   3.5 ps (fast). A table point raised by 0.030 ns failed with ``off by
   -0.0149 beyond 0.010``.

The check now takes about 400 s, since the block session reads its SPEF
again for each load.

Pixel update latency
--------------------

``scripts/latency.py`` compiles the bench with ``tb/latency_tb.sv`` in
Verilator. The probe marks each lane's slot issue, numbers the slot's pixel
as the lane does, and matches every write of a bank SRAM to the oldest open
issue of that bank and word. It fails when no update is seen, a write
matches no issue, an issue gets no write, or a latency exceeds the limit.

=========================  ============  ===  ===  =====
Run                        Updates       Min  Max  Limit
=========================  ============  ===  ===  =====
``+test=workload``         524,288       13   13   20
``+test=single +seed=11``  534,528       13   13   20
=========================  ============  ===  ===  =====

Every update took 13 cycles, from the edge that ends the issue cycle to the
edge at which the bank takes the write, as the specification's pipeline
table counts. All twelve bench runs gave the same 13 on 1,594,850 updates.
The run takes 34 s. With ``LATENCY_LIMIT=12`` the check failed with
``latency up to 13 cycles, limit 12``, and a probe that took the issue
marker 8 cycles late failed with 16 writes that matched no issue. The check
has no lower bound, so a probe that read too short a latency would fail
only through its matching.
