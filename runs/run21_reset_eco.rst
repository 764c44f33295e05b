.. ==============================================================================
.. run21_reset_eco.rst: working run of release 1.3
.. ==============================================================================

==================================
Run 21: working run of release 1.3
==================================

Releases 1.0, 1.1 and 1.2 rebuilt on this machine from the committed
files in an empty build folder (``make metal-final``), then release 1.3's
metal ECO on 1.2's final database (``make reset-final``), its sign-off with
``--record``, the project's own checks and the hand-off views. The rebuild
ran on the files of commit 95c32b5 (the flow SDC's new comment already in
place), and 1.3's stages and sign-off on commit 58ea1ee. A trial sign-off of the
timing checks on 1.0's rebuilt layout came first, for the shift mode's new
constraints.

Rebuild
=======

``check-eco-start`` passed ("build/flow/final.odb is release 1.0's (run
11)") with the new comment in the flow SDC's test-pin branch, and
``check-metal-start`` passed ("build/eco/flow/final.odb is release 1.1's
(run 15)"). Release 1.2's final database, built from it by 1.2's unchanged
scripts, has the sha256 5fa1b151...cd71d370, which ``check-reset-start``
now holds every rebuild to. Run 17 showed 1.2's database equal to run 16's,
but neither recorded its hash, so this one is not compared with theirs.
After ``route.py`` gained its ``--reroute-lost`` option (below), 1.2's
route stage ran again and wrote a database equal to the first, so its
final stage was kept and the hash held.

Shift-mode constraints
======================

The shift mode now holds only ``test_mode`` by case analysis and times
``scan_en`` with the 10 ns tester budget of the scan inputs. A first
version counted ``scan_en`` from the registers of both clocks, as the
functional mode counts the test inputs. ``signoff run signoff/fanbeam.toml
--only timing`` on 1.0's rebuilt layout failed hold in the shift mode::

    FAIL  slack        40 of 42 items passed, 321 s
          fail hold/shift/typ_1p20V_25C: -0.052976 ns (at least 0), scan_en to
            u_bank_crossbar/g_bank[0].u_bank_port/wr_sum[28]$_DFF_P_/SCE; 7 of 28805 endpoints miss
          fail hold/shift/fast_1p32V_m40C: -0.067759 ns (at least 0), scan_en to
            g_lane[0].u_lane/value_q8[9]$_DFF_P_/SCE; 10 of 28805 endpoints miss

Every failing path started from ``scan_en`` counted from the ``hclk``
registers, whose mean clock arrival at the fast corner is 0.28 ns against
0.81 ns for ``clk``, and ended at a ``clk`` flop. Counted from the ``clk``
registers alone, like the scan inputs, the same trial passed every timing
check (slack, clocks, sdc, constrained, exceptions, electrical) in both
modes at every corner. The shift mode then times 9,504 SCE pins of scan
flops and clock gates from ``scan_en``:

======  ==================  ========================================================
Corner  Check               Worst slack (ns) and endpoint
======  ==================  ========================================================
slow    setup               +29.703, ``clock_gate_clone_70/SCE``
slow    hold                +1.239, ``u_bank_crossbar/g_bank[0].u_bank_port/wr_sum[28]``
typ     hold                +0.706, the same flop
fast    hold                +0.423, ``g_lane[0].u_lane/value_q8[9]``
======  ==================  ========================================================

Connection edits
================

``eco/reset/rewire.py`` found the three enable registers by name and moved
each reset pin to the nearest tie-high cell of the table's address and
data registers (from build/reset/flow/reports/m1_edit.rpt)::

    u_control_regs/pin_men$_DFF_PN0_/RESET_B  net20268  -> tie_cell_518_net   23.2 um
    u_control_regs/pin_wen$_DFF_PN0_/RESET_B  net20269  -> tie_cell_515_net   57.1 um
    u_control_regs/pin_ren$_DFF_PN0_/RESET_B  net20269  -> tie_cell_518_net   50.8 um

The first route trimmed the two reset nets, as 1.2's stage trims a net
that only loses pins, and left three Metal2 violations after 64
iterations::

    ROUTE-ERROR: detailed route left 3 violations
    violation type: Short
        srcs: net:net20269 net:tie_cell_515_net
        bbox = (521.1800, 678.5750) - (521.3800, 678.8650) on Layer Metal2

The kept wiring of ``net20269`` runs over the reset pin of ``pin_wen``'s
register, which the tie net now takes. ``route.py --reroute-lost`` routes
the nets that lose a pin again whole, and the second route had no
violation: four nets rerouted (241, 250, 216 and 107 um), 94,597 nets
held as special wiring, nine masks changed (Metal1 to Metal5, Via1 to
Via4), and Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 held. The final
stage reports 0 antenna nets, no shape on TopVia2 or TopMetal2, and on the
flow's timing setup WNS +0.053 ns (slow) and hold WNS +0.030 ns (fast), as
for 1.2.

Paths to the enables
====================

Sign-off times ``A_MEN``, ``A_WEN`` and ``A_REN`` of the channel table as
setup and hold checks against ``A_CLK`` from the three enable registers,
whose worst slack per pin is in its timing table (functional mode, ns)::

    slow  setup  6.215042  u_control_regs/u_channel/u_sram/A_WEN  u_control_regs/pin_wen$_DFF_PN0_/Q
    slow  setup  6.456251  u_control_regs/u_channel/u_sram/A_MEN  u_control_regs/pin_men$_DFF_PN0_/Q
    slow  setup  6.837490  u_control_regs/u_channel/u_sram/A_REN  u_control_regs/pin_ren$_DFF_PN0_/Q
    fast  hold   0.136938  u_control_regs/u_channel/u_sram/A_REN  u_control_regs/pin_ren$_DFF_PN0_/Q
    fast  hold   0.166238  u_control_regs/u_channel/u_sram/A_MEN  u_control_regs/pin_men$_DFF_PN0_/Q
    fast  hold   0.191321  u_control_regs/u_channel/u_sram/A_WEN  u_control_regs/pin_wen$_DFF_PN0_/Q

OpenSTA does not trace paths through a flop's asynchronous clear by
default, which is why sign-off did not see 1.2's paths. With
``set sta_preset_clear_arcs_enabled 1`` and ``report_checks -through`` the
enable registers' reset pins ``-to`` each enable pin (slow corner, flow
extraction), 1.2's database has paths from the core reset to all three
pins and 1.3's has none::

    1.2  u_control_regs/u_channel/u_sram/A_MEN    9.53    7.03    2.50 (MET)
    1.2  u_control_regs/u_channel/u_sram/A_WEN    7.33    4.95    2.38 (MET)   path delay group (rst_n)
    1.2  u_control_regs/u_channel/u_sram/A_REN    7.74    4.73    3.02 (MET)   path delay group (rst_n)
    1.3  A_MEN, A_WEN, A_REN                      No paths found.

Sign-off
========

``signoff run signoff/fanbeam_reset.toml -j 8 --record`` (04:23 to 05:37,
DRC 4,298 s with the kit's extra rules, beside CI and other runs)::

    PASS  frozen       11 of 11 items passed, 786 s
    PASS  equiv        6 of 6 items passed, 1171 s
    PASS  gatesim      24 of 24 items passed, 1175 s
    PASS  lvs          12 of 12 items passed, 1724 s
    PASS  drc          3 of 3 items passed, 4298 s
    PASS  faults       1 of 1 items passed, 146 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=75.274 period_ns=8.333 setup_slack_ns=0.052919 hold_slack_ns=0.030493
             timed_endpoints=52740 exceptions=12 excepted_endpoints=4731 max_delays_ns=8
    SIGNOFF PASS fanbeam_reset: 31 passed; not applicable: rebuilt, levels, record

The following table gives the worst slack by mode and corner against
release 1.2's sign-off of run 17 (functional mode, from the run table and
its record).

======  ===========  ==============  ==============  ==================
Mode    Corner       Setup WNS (ns)  Hold WNS (ns)   1.2, run 17
======  ===========  ==============  ==============  ==================
func    slow         +0.053          +0.161          +0.053 setup
func    typ          +1.573          +0.080
func    fast         +2.307          +0.030          +0.030 hold
shift   slow         +2.996          +0.161
shift   typ          +5.011          +0.080
shift   fast         +6.171          +0.030
======  ===========  ==============  ==============  ==================

``win_ready`` keeps +1.126 ns with its 4.3 ns input delay (1.2: +1.132 ns)
and ``win_valid`` +3.151 ns on its 3.3 ns budget (``scripts/port_slacks.py``
on the sign-off run). The mean clock arrivals lie within 0.001 ns of
1.2's at every corner (``clk`` 1.9851, 1.2371 and 0.8101 ns; ``hclk``
0.6953, 0.4368 and 0.2941 ns at slow, typical and fast), static IR drop is
0.238% on the worst rail and the workload takes 75.274 mW.

The bench's core reset run on 1.3's RTL prints::

    table reads: 12 of 12 core resets in the table read of an accepted sample
    table writes: 16 of 16 core resets while the write was in flight, 12 in its pin cycle, 16 answered ERROR
    ... 1024 words read back, of the writes answered ERROR 14 took effect and 2 did not

With the planted fault the channel table's model stops the run::

    %Error: channel_table.sv:78: Assertion failed in fanbeam_tb.dut.u_control_regs.u_channel.u_sram.judge_change:
      channel table: A_MEN A_WEN A_REN changed to 000 at 180583.854 ns, between rising edges of A_CLK
      (last at 180580.276 ns)

That reset comes from the run's older reset sweep, which catches the fault
on 7 of seeds 1 to 10. With the model's error limit raised in a scratch
copy, the new phase raised the error in all 12 reads and all 12 aimed
writes on each of seeds 1 to 10. A probe inside the design, in a scratch
copy only, counted 12 of 12 read resets with ``pin_men`` and ``pin_ren``
high and 12 of 16 write resets with ``pin_men`` and ``pin_wen`` high; the
other four are aimed a cycle early or late. Coverage stays at 99.7% of
lines and branches, and 29 of 30 and 17 of 20 mutants are caught (four
survivors in the sequencer, as in 1.2).

Own checks and views
====================

Each own check passed on 1.3's layout with its settings, run one by one as
``make signoff``'s 1.3 branch runs them: ``check-clock-final`` (``clk``
2.247 ns and skew 0.292 ns, ``hclk`` 0.753 ns and 0.028 ns),
``check-hold-final`` (1.44%), ``check-outline`` (59.78%), ``check-cells``,
``check-tm2``, ``check-scan``, ``check-xstate``, ``check-latency``,
``check-reset-start`` and ``check-reset-wires`` ("every net but the 4
edited ones keeps its pins and wiring, the 2189 clock nets included").

``make handoff`` with 1.3's settings was started while sign-off ran and
wrote every view but ``clock_arrivals.txt``, which reads sign-off's
report and failed for want of it; that step and the pin table were run by
hand with the recipe's own commands once sign-off had ended. Every view check then
passed::

    check_abstract: PASS
    check-pins: PASS doc/pins.rst equals the table of this abstract
    check_models: PASS, func and shift models at slow typ fast in 1381 s
    check_handoff_sdc: PASS, 6 sessions read without warnings and agree with sign-off
    PASS the abstract equals that of build/metal/flow/final.odb line for line

In 1.3's shift model at the slow corner ``scan_en`` has setup arcs of 6.148
(rise) and 5.273 ns (fall) and hold arcs of 0.572 and 0.677 ns to ``clk``,
and arcs to ``hclk`` as well, since it reaches the ``hclk`` flops.

No new layout picture was written: 1.3 differs from 1.2 in four nets,
which a picture of the block does not show.

For the integration notes' "Changes from 1.2", 1.2's views were written
in the same way from 1.2's layout into a folder outside the build, with
1.2's flow extraction standing in for sign-off's parasitics, since 1.2's
sign-off was not run here; their clock arrivals were not written. The
functions of ``scripts/compare_views.py`` that compare the abstract, the
func models and the netlist gave: outline, 251 pins and supply straps the
same, the same 251 pins and 684 arcs in every func model with values
within 0.006 ns (``win_ready`` setup at the slow corner), and 234,369
instances on both sides.

Not run or not checked
======================

- No release run from an empty build folder for 1.3, and ``make signoff``
  was not run with its 1.3 branch.
- Sign-offs of 1.1 and 1.2 with ``--record`` were not run, so their rows
  of runs/signoff.csv still hold the shift mode without ``scan_en``
  (pending rows ``fanbeam_eco:record`` and ``fanbeam_metal:record``).
- 1.2's SPEF, SDC and clock-arrival views were not compared with 1.3's.
- Release 2.0 was not laid out again with the patch.
