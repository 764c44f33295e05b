.. ==============================================================================
.. run23_access_eco.rst: release 1.5 and a working make signoff
.. ==============================================================================

===================================================
Run 23: release 1.5 and a ``make signoff`` attempt
===================================================

Release 1.5's metal ECO on release 1.4's final database as run 22 built it,
on the working build folder: the patched RTL's bench and planted fault, the
split-reset test on 1.4's and 1.5's RTL, three trial layouts, and then
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
d8b8764 with ``build`` linked to the working build folder, so that every
stage whose inputs were unchanged was kept by its content stamp.

Split-reset test
================

``scripts/split_reset.py`` builds a test copy of the RTL in which the
linearizer takes the core reset one ``clk`` edge after the rest of the core
(tests/cases/late_linearizer_reset.patch) and runs ``tb/split_reset_tb.sv``
on it. On 1.4's RTL (``make check-access-split-start``, which requires the
failure)::

    FAIL  split_reset: SPLIT FAIL reset 1: CHANNEL 0x1a70 (channel 334 low word) expected 0x428f593f
          found 0xc3f78b83, the cut write was 0xc3f78b83 to CHANNEL 0x1778 (channel 239 low word)
    FAIL  split_reset: SPLIT FAIL reset 5: CHANNEL 0x1850 (channel 266 low word) expected 0xb1832722
          found 0xc15fd248, the cut write was 0xc15fd248 to CHANNEL 0x1f90 (channel 498 low word)
    ...

Ten of the 45 resets cut a host write at their first edge during a table
read, and each of the ten left the host's data in the word that the
linearizer was reading. On 1.5's RTL (``make check-access-split``)::

    build 11 s  simulation 8 s  targeted resets 10
    PASS  split_reset: channel table kept through the resets, 10 of them cut a host write at their first clk edge during a table read

Without the late-reset patch the same harness targets no reset and fails
(``SPLIT FAIL no reset hit the targeted case``), and the runner exits 2 on a
missing RTL folder, a patch that does not apply, a missing kit and a
simulation time-out. Other random seeds (2, 3 and 7) gave the same outcome
on both RTLs.

Trial layouts
=============

Each trial ran the connection edits, release 1.2's scratch-session route
and the final stage (``make access-final``). What failed, and the change it
led to:

=====  ==========================================================  ===========================================
Trial  Failure                                                     Change
=====  ==========================================================  ===========================================
1      route: 2 Metal2 spacing violations, ``chan_rd_en`` with     ``route.py --reroute-scan-enable`` routes
       ``net7443`` at ``valid_pipe[2]``'s D pin and                the scan-enable net of every flop on a
       ``access_write_next`` with ``net7450`` at ``pin_wen``'s D   rerouted net again
       pin; both held nets are scan-enable wires of those flops
2      final stage: ``FLOW-ERROR: 1 nets break an antenna rule``,  S from the buffered copy ``net23943`` of
       ``net7443`` routed again over 1,061 um, Metal4 cumulative   ``chan_rd_en``, whose loads are gates, so
       ratio 295.9 against 200 at ``fill_wr_addr[4]``'s SCE pin    ``chan_rd_en`` and ``net7443`` stay held
3      none                                                        the layout signed off below
=====  ==========================================================  ===========================================

The route stage of releases 1.2, 1.3 and 1.4 ran again after ``route.py``
gained its option (52 to 121 s each) and wrote final databases equal by
sha256 to those of runs 21 and 22, so every later stage was kept. In trial
3 the stage rerouted five nets::

    router violations                           0
    access_write_next: gained spare_g111_mux2/X u_control_regs/pin_wen$_DFF_PN0_/D, ... 89.8 um
    net7450: scan enable beside a rerouted net, 18 elements ... replaced by 18 ..., 22.0 um
    spare_g111_low: lost spare_g111_mux2/A0 spare_g111_mux2/S, ... 41.5 um
    u_control_regs/_0049_: gained spare_g111_mux2/A0, 37 elements on Metal1 ... Metal5 ... replaced by 57 on Metal1 Metal2 Metal3 ..., 830.5 um
    u_control_regs/net23943: gained spare_g111_mux2/S, ... 224.5 um

The following picture, drawn by ``scripts/net_picture.py`` from the final
database over x 250 to 950 um and y 550 to 1,050 um, shows the three nets
of the new gate: ``_0049_`` in red, ``net23943`` in green and
``access_write_next`` in blue, with the channel table's macro.

.. image:: access_nets.png

``_0049_``, the old next state, runs from its NOR2 north of the channel
table to the MUX2 south of it, round the macro's east end, as its 1.4 route
to the register did (about 850 um on Metal4 and Metal5). The final stage's
flow timing read +0.052 ns of setup and +0.030 ns of hold, with no antenna
violation.

Sign-off of release 1.5
=======================

The 1.5 branch of ``make signoff`` ran the own checks on 1.5's layout, the
start, held-wire, netlist and split-reset checks, ``signoff run
signoff/fanbeam_access.toml -j 6 --record`` and the hand-off views with
their checks. The sign-off's last lines::

    PASS  drc          3 of 3 items passed, 2558 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       1 of 1 items passed, 72 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fanbeam_access: 30 passed; not applicable: lock, rebuilt, levels, record

``lock`` was not applicable because the clone stood outside the project's
folder; ``signoff run signoff/fanbeam_access.toml --only lock`` in the
project then passed (2 of 2 items). The following table gives 1.5's figures
against 1.4's of run 22.

==============================================  ==========  ==========
Figure                                          1.4 run 22  1.5 run 23
==============================================  ==========  ==========
func setup WNS, slow corner (ns)                +0.053      +0.052
func hold WNS, fast corner (ns)                 +0.030      +0.030
shift setup WNS, slow corner (ns)               +2.313      +2.313
``win_valid`` on its 3.3 ns budget (ns)         +3.151      +3.151
``pin_wen``'s D, setup slow / hold fast (ns)    +3.18 /     +3.28 /
                                                +0.64       +0.50
power at the workload (mW)                      75.276      75.277
static IR drop, worst rail (%)                  0.238       0.238
DRC time with the kit's extra rules (s)         3,204       2,558
mutants caught, all / control                   29 / 17     29 / 18
==============================================  ==========  ==========

The ``pin_wen`` row comes from OpenSTA with sign-off's extraction and the
functional SDC, not from sign-off's own report. Equivalence proved 128 of
128 outputs and 9,357 of 9,357 registers' next states against 1.4's
reference with ``control_regs`` from 1.5's synthesis.

``make signoff``
================

The run started at 14:41 from a clean clone of commit d8b8764 with
``SIGNOFF_FLAGS=--record`` and, on the command line, three sign-off slots in
place of the recipe's two. Every build stage of 1.0 to 1.5 was kept by its
stamp; 2.0's folder held no build, so its branch started its flow. With the
own checks of six levels done, the sign-offs of 1.0, 1.3 and 1.4 ran side
by side with 2.0's global route, and the machine ran out of memory at
14:59 (48.3 GB used, 67 MB available). The kernel's lines::

    Out of memory: Killed process 18694 (openroad.bin) ... anon-rss:2130964kB ... oom_score_adj:300
    Out of memory: Killed process 7475 (python3) ... anon-rss:8636264kB ...
    Out of memory: Killed process 9599 (python3) ... anon-rss:8643548kB ...
    Out of memory: Killed process 14697 (python3) ... anon-rss:8854936kB ...
    Out of memory: Killed process 6323 (python3) ... anon-rss:7215680kB ...

Each sign-off holds about 8.5 GB in its own process, and its DRC step runs
up to six KLayout decks at once of 2 to 3 GB each, so one sign-off peaks
near 20 GB. The killed sign-offs left their KLayout decks running, which
took the sign-offs of 1.2 and 1.0 with them in the next 20 minutes; those
decks were then stopped by hand. 1.1's sign-off, which had started, was
stopped by hand too, so that 1.5's ran alone. The run's branches ended as
follows.

========  ==========================================================
Branch    Outcome
========  ==========================================================
1.0       own checks passed; sign-off killed (out of memory)
1.1       own checks, start check and locked-bench fault passed;
          sign-off stopped by hand, then run alone (below)
1.2       own checks, start, held-wire and fault checks passed;
          sign-off killed (out of memory)
1.3       own checks and start checks passed; sign-off killed
1.4       own checks and start and netlist checks passed; sign-off
          killed
1.5       every check passed, SIGNOFF PASS, views built and checked
2.0       flow killed in global route (out of memory)
========  ==========================================================

The 1.5 branch then wrote the hand-off views from 1.5's layout and ran
their checks, which all passed::

    check_models: PASS, func and shift models at slow typ fast in 785 s
    check_handoff_sdc: PASS, 6 sessions read without warnings and agree with sign-off
    PASS doc/pins.rst equals the table of this abstract
    PASS the abstract equals that of build/table/flow/final.odb line for line

``scripts/compare_views.py`` against 1.3's views of run 21 (1.4's of run
22 were written over in the build folder) found the outline, pins, straps
and obstructions the same, the same 251 pins and 684 arcs in every func
model, values within 0.018 ns (``win_count[0]`` clock-to-output, as for
1.4) and ``win_ready``'s setup arc +0.012 ns at the slow corner (1.4:
+0.002 ns), clock insertion means within 0.001 ns, and the same 234,369
instances. The SDCs, the abstract and the pin table equal 1.3's byte for
byte. ``scripts/port_slacks.py`` gives ``win_ready`` +1.113 ns with its
4.3 ns input delay (1.4: +1.126 ns); the path's cells are unchanged, and
the cause was not traced.

Release 1.1's sign-off
======================

After the run, ``signoff run signoff/fanbeam_eco.toml -j 5 --record`` ran
alone on the same commit and build. Its 30 checks passed, DRC with the
kit's extra rules among them, and its only failure was the pending row
that it made stale::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fanbeam_eco:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fanbeam_eco (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, levels

Of 1.1's rows only ``timed_endpoints`` moved (43,240 to 52,746, the scan
enable endpoints of the shift mode), and the row ``fanbeam_eco:record``
left signoff/pending. Setup WNS read +0.050 ns and hold +0.030 ns, as in
run 15.

Stand-alone sign-offs
=====================

The sign-offs that the run lost then ran on their own from the same clone,
two at a time, without ``--record``, so that their ``record`` check
compared them with runs/signoff.csv::

    SIGNOFF PASS fanbeam_table: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS fanbeam_metal: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS fanbeam_reset: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS fanbeam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Two sign-offs in their DRC decks at once took up to 41.5 GB of the 48 GB,
and a rebuild of 2.0's flow started beside them was stopped in global route
to keep that margin.

What was not run
================

- No ``make signoff`` run has passed with every branch, and none has run
  from an empty build folder for 1.5. The sign-offs of 1.0 to 1.4 passed
  on this commit only in runs of their own, and their build stages were
  kept by content, so their layouts are those of runs 11, 15, 21 and 22.
- 2.0 was not rebuilt with the patch chain that now carries the mends of
  1.3 to 1.5.
- The split-reset test models one late branch of the reset tree, on
  assertion only.
