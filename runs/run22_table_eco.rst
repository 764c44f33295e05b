.. ==============================================================================
.. run22_table_eco.rst: working run of release 1.4
.. ==============================================================================

==================================
Run 22: working run of release 1.4
==================================

Release 1.4's metal ECO on release 1.3's final database as run 21 built it,
on the working build folder: the patched RTL's bench, a synthesis of it for
the equivalence reference, four trial layouts, the final layout, its
sign-off with ``--record``, the project's own checks and the hand-off
views. Every trial ran the same stages (``make table-final``) on the
commits' files; the last layout and its sign-off ran on commit ed5cc5c.

Netlist check
=============

``scripts/check_table_inputs.py`` traces each pin of the channel table back
through combinational cells to the registers that drive it, and from each
of those through combinational cells to the registers that it loads from,
and fails on any of them whose clear or preset pin is not held by a tie
cell. On 1.3's final netlist (``make check-table-inputs-start``, which
requires the failure)::

    pin registers      45
    source registers   127
    FAIL 29 registers with an asynchronous clear or preset reach the table's pin registers:
      \u_control_regs/cfg_enable$_DFFE_PN0P_ cleared by RESET_B=\u_control_regs/net20227, feeds 45 pin registers (A_ADDR A_BM A_DIN A_MEN A_REN A_WEN)
      \u_control_regs/commit_pending$_DFF_PN0_ cleared by RESET_B=\u_control_regs/net20288, feeds 45 pin registers (...)
      ...
      \u_reg_bridge/reg_valid$_DFF_PN0_ cleared by RESET_B=net20297, feeds 45 pin registers (...)

The 29 are ``reg_valid``, the linearizer's read request, and the 27
registers behind ``status_busy`` and the access rules (ENABLE, the commit
flag, the sequencer's state and slot counters, the edge fitter's line
counter). On 1.4's final netlist::

    pin registers      44
    source registers   101
    PASS no register of the channel table's pins loads from a register with an asynchronous clear or preset

Trial layouts
=============

Each trial ran the connection edits, release 1.2's scratch-session route
and the final stage. What failed, and the change it led to:

=====  ==========================================================  ===========================================
Trial  Failure                                                     Change
=====  ==========================================================  ===========================================
1      route: 3 violations after 64 iterations; a Short of         spare group 255 and tie_cell_907 left out;
       ``table_state_2_gated_n`` with ``clk_leaf_1076_net`` on     ``route.py`` empties a net left with one
       Metal2 at group 255's NAND2, a Metal2 spacing of            pin, which it had tried to route
       ``tie_cell_907_net`` with ``net8365`` at ``core_up``'s D
       pin; then ``ROUTE-ERROR: u_control_regs/_0050_ was not
       routed``, the freed gate's output
2      final stage: ``FLOW-ERROR: 1 nets break an antenna rule``,  the route from ``status_busy`` ends on a
       ``pin_ren``'s register D pin, Metal3 cumulative ratio       spare inverter pair beside the register
       349.37 against 200 on the new 686 um route
3      sign-off ``electrical``: slew at ``A_REN`` 0.6259 ns, at    ``A_REN`` from a NAND2 and a drive-2
       most 0.5952, from the spare NOR2 over 168 um; sign-off      inverter; RECOVER held as the state
       ``equiv``: ``u_reg_bridge.acknowledge``,                     itself (below); group 110's NAND2 left
       ``core_state[0]`` and ``core_state[2]`` differ              out after a Short under
                                                                   ``chan_rd_data[32]`` in a scratch route
4      none                                                        the layout signed off below
=====  ==========================================================  ===========================================

The equivalence failure came from the state register RECOVER. 1.0's
synthesis mapped its asynchronous set on a flop with a reset between two
inverters, so the layout held RECOVER inverted, while the synthesis of
1.4's synchronous reset holds it as it is, and the check compares registers
of the same name. In trial 4 the register loads a NAND2 of its inverted
next state and the reset leaf and holds RECOVER itself, and its output takes
the two loads of the inverter that restored it, which is freed.

Routing and final stage
=======================

1.2's and 1.3's route stages ran again after ``route.py`` changed and
wrote databases equal to the earlier ones, so their final stages were kept
and ``check-table-start`` holds 1.3's database to the sha256 of run 21's.
Trial 4's route (build/table/flow/reports/m2_route.rpt)::

    nets held as special wiring             94573
    router violations                           0
    changed (masks)                             9  Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    wiring layers held                          5  Cont TopVia1 TopMetal1 TopVia2 TopMetal2

The final stage reports 0 antenna nets, no shape on TopVia2 or TopMetal2,
and on the flow's extraction setup WNS +0.053 ns at the slow corner and
hold WNS +0.030 ns at the fast corner, as for 1.3.

Sign-off
========

The first sign-off of trial 4's layout, on commit 479d40d, failed ``equiv``
on one register and was stopped; the RTL then kept ``acknowledge`` in its
case on ``core_state``, as 1.3 has it, since the if-else chain that
replaced it decodes the states that no run reaches in another order::

    FAIL  equiv        5 of 6 items passed, 1060 s
          fail registers: 1 of 9357 registers' next states differ from the synthesised netlist: u_reg_bridge.acknowledge

The layout did not change. The next sign-off was killed by the kernel's
out-of-memory killer while three sign-offs ran at once (the signoff
process holds about 8.5 GB), and the one after, run alone with ``-j 10
--record`` from 10:36 to 11:31, passed::

    PASS  equiv        6 of 6 items passed, 767 s
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          12 of 12 items passed, 1187 s
    PASS  drc          3 of 3 items passed, 3204 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       1 of 1 items passed, 97 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=75.276 period_ns=8.333 setup_slack_ns=0.052728 hold_slack_ns=0.030493
             timed_endpoints=52728 exceptions=12 excepted_endpoints=4727 max_delays_ns=8
    SIGNOFF PASS fanbeam_table: 31 passed; not applicable: rebuilt, levels, record

The following table gives the worst slack by mode and corner against
release 1.3's sign-off of run 21.

======  ===========  ==============  ==============  ======================
Mode    Corner       Setup WNS (ns)  Hold WNS (ns)   1.3, run 21 (setup)
======  ===========  ==============  ==============  ======================
func    slow         +0.053          +0.161          +0.053
func    typ          +1.573          +0.080          +1.573
func    fast         +2.306          +0.030          +2.307
shift   slow         +2.313          +0.161          +2.996
shift   typ          +4.621          +0.080          +5.011
shift   fast         +5.922          +0.030          +6.171
======  ===========  ==============  ==============  ======================

The shift mode's worst setup paths now run from ``rst_n``, which
``test_mode`` routes past the synchronizer, through the reset tree and the
new spare gates to ``core_state``'s D inputs (+2.313 ns to ``core_state[3]``,
under the port's maximum delay). In the functional mode the same D inputs
are reached from the reset synchronizer with +2.301 ns at the slow corner.
The channel table's enables, from the timing tables of the functional
mode (ns)::

    slow  setup  5.800514  u_control_regs/u_channel/u_sram/A_REN  u_control_regs/pin_wen$_DFF_PN0_/Q
    slow  setup  6.114033  u_control_regs/u_channel/u_sram/A_WEN  u_control_regs/pin_wen$_DFF_PN0_/Q
    slow  setup  6.203074  u_control_regs/u_channel/u_sram/A_MEN  u_control_regs/pin_men$_DFF_PN0_/Q
    fast  hold   0.223041  u_control_regs/u_channel/u_sram/A_WEN  u_control_regs/pin_wen$_DFF_PN0_/Q
    fast  hold   0.259876  u_control_regs/u_channel/u_sram/A_MEN  u_control_regs/pin_men$_DFF_PN0_/Q
    fast  hold   0.364918  u_control_regs/u_channel/u_sram/A_REN  u_control_regs/pin_men$_DFF_PN0_/Q

``win_ready`` keeps +1.126 ns with its 4.3 ns input delay and ``win_valid``
+3.151 ns on its 3.3 ns budget (``scripts/port_slacks.py``), as in 1.3. The
mean clock arrivals equal 1.3's at every corner (``clk`` 1.9851, 1.2371 and
0.8101 ns; ``hclk`` 0.6953, 0.4369 and 0.2941 ns), static IR drop is 0.238%
on the worst rail and the workload takes 75.276 mW. Coverage is 99.7% of
lines and branches, and 29 of 30 and 17 of 20 mutants are caught, with
the four survivors in the sequencer that 1.2 and 1.3 have. With the
planted fault, the channel table's model stops the core reset and reset
sweep runs (``make table-fault``)::

    %Error: channel_table.sv:78: Assertion failed in fanbeam_tb.dut.u_control_regs.u_channel.u_sram.judge_change:
      channel table: A_MEN A_WEN A_REN changed to 000 at 180583.854 ns, between rising edges of A_CLK

Own checks and views
====================

Each own check passed on 1.4's layout with its settings, run one by one as
``make signoff``'s 1.4 branch runs them: ``check-clock-final`` (``clk``
2.247 ns and skew 0.293 ns, ``hclk`` 0.753 ns and 0.028 ns),
``check-hold-final`` (1.44%), ``check-outline`` (59.78%), ``check-cells``,
``check-tm2``, ``check-scan``, ``check-xstate``, ``check-latency``,
``check-table-start``, ``check-table-wires`` ("every net but the 40 edited
ones keeps its pins and wiring, the 2189 clock nets included"),
``check-table-inputs`` and ``check-table-inputs-start``.

``make handoff`` with 1.4's settings ran while sign-off was running and
stopped at ``clock_arrivals.txt``, which reads sign-off's report; that
step, the cell-list copy and the pin table were run by hand with the
recipe's own commands, and the SPEFs copied again from the sign-off that
passed (equal to the first copies but for the date line). The view checks
then passed::

    check_abstract: PASS
    PASS doc/pins.rst equals the table of this abstract
    check_models: PASS, func and shift models at slow typ fast in 1120 s
    check_handoff_sdc: PASS, 6 sessions read without warnings and agree with sign-off
    PASS tables written
    PASS the abstract equals that of build/reset/flow/final.odb line for line

For the integration notes' "Changes from 1.3", ``scripts/compare_views.py``
compared 1.4's views with 1.3's of run 21: outline, 251 pins, supply straps
and obstructions the same, the abstract and both SDCs equal byte for
byte, the same 251 pins and 684 arcs in every func model with values
within 0.018 ns (``win_count[0]`` clock-to-output at the slow corner),
clock insertion means equal, and 234,369 instances on both sides. The
shift models were not compared. No new layout picture was written: 1.4
differs from 1.3 in 40 nets, which a picture of the block does not show.

Not run or not checked
======================

- ``make signoff`` was not run with its 1.4 branch, and no release run
  from an empty build folder was made; the branch's stages and checks ran
  one by one on the working build. A ``make -n signoff`` meant as a dry
  run started the branches' sign-offs, since the recipe calls ``$(MAKE)``,
  and they were stopped.
- A sign-off of 1.1 with ``--record`` was started beside 1.4's and
  stopped to end the out-of-memory kills, so ``fanbeam_eco:record`` stays
  pending. 1.2's, run alone afterwards with ``-j 12 --record`` (11:40 to
  12:37), passed 31 checks and wrote its 14 rows, in which only
  ``timed_endpoints`` moved (43,240 to 52,746); its ``record`` check failed
  only because the pending row ``fanbeam_metal:record`` still stood
  ("nothing fails under the pending row ... remove the row"), and the row
  is removed.
- No gate-level simulation with extracted delays sweeps the core reset
  across a table write's clock edge; the netlist check is structural, and
  the settling of the registers that sample the reset's changes is not
  measured.
- Release 2.0 was not laid out again with the patch; ``make lp-bench``
  passed with coverage and mutants on the patch chain with 1.4's RTL.
