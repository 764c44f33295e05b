.. ==============================================================================
.. run16_metal.rst: working run of release 1.2
.. ==============================================================================

==================================
Run 16: working run of release 1.2
==================================

Release 1.2's metal ECO, built in the working build folder that run 15
left (release 1.0's and 1.1's databases as that run built them), with
trial routes before it. ``make metal-final`` ran the patched synthesis,
the connection edits, the scratch-session route and the final stage;
``signoff run signoff/fanbeam_metal.toml`` signed the layout off outside
the release bars, the project's own checks and the hand-off views ran on
it, and a second sign-off with ``--record`` wrote release 1.2's rows of
runs/signoff.csv. All figures below are from commit 743279d or its
successors that changed only documents, unless a trial is named.

Start
=====

Release 1.1's final database in that build folder is run 15's own
(sha256 53ff5b83...a500da), which ``check-metal-start`` now holds every
rebuild to. Run 15 showed it equal byte for byte to run 14's.

Trials
======

Each trial ran the edit and route stages and the final stage, whose
timing uses the flow's platform Liberty and extraction. The slack is the
flow's at the slow corner, on the 3.3 ns budgets, so ``win_ready`` meets
its target at +2.0 ns there (1.0 ns beyond the 4.3 ns that sign-off
uses) and ``win_valid`` at +3.0 ns.

=====  ==========================================================  ===========  ===========
Trial  Edits                                                       win_valid    win_ready
=====  ==========================================================  ===========  ===========
1      Request flop to the port buffer and to the handshake        +2.654       +1.163
       gate's inverter; the 1.1 win_valid gate's clear input
       from the handshake; no spare cell
2      Spare BUF2 before the port buffer; the handshake,           ---          ---
       inverted by a spare INV2 at its gate, into a spare NAND2
       and OAI21 beside the flop. The router left five shorts:
       the NAND2's input under its own group's tie wire, and
       the OAI21's output under another net's Metal2 wire
3      As 2, with the tie nets routed again whole and the OAI21    +2.576       +1.350
       of the next group (166 um from the flop)
4      Spare BUF2 to the port; ``win_ready`` inverted at the       +2.713       +1.718
       west edge into the NAND2 and OAI21 beside the flop
5      Spare INV2 pair for the port route; spare BUF2 for          +2.875       +2.148
       ``win_ready``; NOR2 hold term and MUX2 next state beside
       the flop. Sign-off's slack check read -0.108 ns on the
       6.3 ns margin, that is +2.892 ns
6      As 5, with the flop's scan path to the next flop (215 um    +3.134       +2.149
       east) on a spare BUF2, so that the flop drives two
       nearby pins. Sign-off: +3.151 ns and +2.132 ns
=====  ==========================================================  ===========  ===========

In trial 1 the request flop drove 0.248 pF, 1,190 um of route to the
west-edge port buffer, with 1.56 ns of slew, and ``win_ready`` passed the
handshake gate (0.88 ns into 0.064 pF), three released gates and 300 um
to the flop. The request flop of 1.1 sits 805 um from the west edge,
where release 1.0's ``win_valid`` flop sat 430 um from it. Trial 6 is the
patch.

Edits
=====

The edit stage (``eco/metal/rewire.py``, 7 s) found each cell by query
and made 20 connection edits on 17 nets, six of them new. Each spare is
the nearest unused one of its kind to the cell that it serves, counted
from the group's centre along x plus y; the OAI21 of group 96 is excluded
(trial 2).

==========================  ====================  ========  =======================================================
Spare cell                  Master                Distance  Connections
==========================  ====================  ========  =======================================================
``spare_g114_inv``          ``sg13g2_inv_2``      78.6 um   request flop Q to ``metal_request_inverted``
                            (kind a)              (flop)
``spare_g096_buf``          ``sg13g2_buf_2``      32.0 um   request flop Q to ``metal_request_scan``, the scan
                            (kind b)              (flop)    input of ``u_sequencer/origin_y[5]``
``spare_g106_inv``          ``sg13g2_inv_2``      40.8 um   ``metal_request_inverted`` to ``metal_request_to_port``,
                            (kind a)              (port     the input of the port buffer ``output24926``
                                                  buffer)
``spare_g088_buf``          ``sg13g2_buf_2``      117.3 um  buffered ``win_ready`` (``net24794``) to
                            (kind b)              (input    ``metal_ready_buffered``
                                                  buffer)
``spare_g114_nor2``         ``sg13g2_nor2_1``     78.6 um   ``metal_request_inverted`` and ``metal_ready_buffered``
                            (kind a)              (flop)    to ``metal_request_hold``
``spare_g096_mux2``         ``sg13g2_mux2_1``     32.0 um   ``metal_request_hold`` (A0), the request step's
                            (kind b)              (flop)    non-empty term (A1), the request step (S) to
                                                            ``metal_request_next``, the flop's D
==========================  ====================  ========  =======================================================

The handshake gate (``eco_u_sequencer__10976_``) and the released request
inverter (``eco_u_sequencer__10973_``) take ``metal_request_inverted``. The
released next-state gate (``eco_u_sequencer__13008_``) lost its load and
has its output open; the inverter of its step term (``_11482_``) and the
three gates of 1.1's ``win_valid`` (``_10973_``, ``_10974_``, ``_10975_``)
now drive only freed cells. All five stay in place.

Route
=====

The route stage (``eco/metal/route.py``, 82 s on 10 threads) read the
edited DEF into a scratch session and held 94,587 nets as special wiring
(1,440,436 shapes, the router's patches included), the clock nets among
them. Three nets that only lost a pin kept their wiring less the branch
to it. The other 14 (those that gained a pin, the six new nets and the
four groups' tie nets) were routed whole on Metal2 to Metal5, with no
router violation, and spliced into the edited database. The longest new
routes are ``metal_ready_buffered`` (907 um), ``metal_request_inverted``
(890 um) and ``metal_request_scan`` (268 um). The removed branches and the
new wiring touch Metal1 to Metal5 and Via1 to Via4 (nine masks); Cont,
TopVia1, TopMetal1, TopVia2 and TopMetal2 carry no change. A first version
of the stage routed every changed net whole; the router then left a
Metal2 spacing error at the released next-state gate, where another net's
held wire lay beside the pin that a net losing its branch had used, so
nets that only lose a pin now keep their wiring.

``check-held-wires`` compared 1.1's and 1.2's final DEFs: 94,588 nets that
no edit names, 2,189 clock nets among them, have the same pins and the same
wiring statement for statement. It was seen to fail twice: on a copy of
1.2's DEF whose first segment of ``clk`` was moved 0.48 um east ("held nets
that differ 1, of which 1 clock nets", "differs: clk", exit 1), and on
1.0's and 1.1's DEFs ("201 nets of the start are gone", exit 1).

Final stage
===========

The final stage (159 s) found no antenna violation and no shape on TopVia2
or TopMetal2. The flow's timing with the platform Liberty: setup WNS +0.053
ns (slow), hold WNS +0.030 ns (fast), ``win_valid`` +3.134 ns on its 3.3 ns
budget and ``win_ready`` +2.149 ns.

Sign-off
========

``signoff run signoff/fanbeam_metal.toml --record`` (outside the release
bars, 46 minutes on 6 jobs, DRC 2,530 s of it) gave **SIGNOFF PASS fanbeam_metal: 31 passed; not
applicable: rebuilt, levels, record**, and wrote the fanbeam_metal rows of
runs/signoff.csv. DRC ran the kit's deck with its extra rules (862 rules)
and found no violation. A first sign-off of the same layout failed
``equiv`` only, with the whole synthesis of 1.2's RTL as reference: 281
registers of the ramp filter differed and 50 had no partner, since that
synthesis packs the filter's merged memory words into other flops than
1.1's synthesis did (``rtl``, against the RTL itself, passed). The
reference is now 1.1's synthesis with the sequencer module taken from 1.2's
(``eco/metal/reference.py``), and ``equiv`` passed on it (6 of 6 items).

=================================  ==========  ==========  ==========
Figure                             slow        typical     fast
=================================  ==========  ==========  ==========
Setup WNS, func (ns)               +0.053      +1.573      +2.307
Setup WNS, shift (ns)              +2.996      +5.011      +6.171
Hold WNS, func (ns)                +0.161      +0.080      +0.030
``win_valid`` setup (ns)           +3.151      +3.821      +4.182
``win_ready`` setup, 4.3 ns (ns)   +1.132      +2.217      +2.841
``clk`` mean arrival (ns)          1.98511     1.23705     0.81014
``hclk`` mean arrival (ns)         0.69527     0.43682     0.29406
=================================  ==========  ==========  ==========

``win_valid``'s slack at the slow corner is read against 6.3 ns of output
delay (+0.151 ns) and given here on its 3.3 ns budget. Against 1.1's sign-off
(run 15) the ``clk`` means moved by +0.000018, +0.000011 and +0.000005 ns
and the ``hclk`` means by less than 0.000001 ns; the clock nets kept their
wiring, and only their coupling to the new routes changed. Against 1.0's
they lie within 0.0007 ns. ``frozen`` passed with every item kept:
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
nets_rerouted 17. The other figures: cell area 1,415,845 um2, power 75.27
mW, static IR drop 0.238%, wire length 4,789,742 um, 671,769 vias.

Own checks
==========

On 1.2's layout every own check passed: ``check-clock-final``,
``check-hold-final``, ``check-outline``, ``check-cells``, ``check-tm2``,
``check-scan`` (the request flop's scan path now passes the spare buffer),
``check-xstate`` and ``check-latency``, and ``check-metal-start``,
``check-held-wires`` and ``metal-fault-locked``. The planted fault is caught
by the patched bench (sign-off ``faults``) and by the locked bench too: its
``workload`` run failed on a second window request, view 0 where view 1
was expected.

Views
=====

``make handoff`` wrote 1.2's views from its layout and this sign-off's
parasitics on 4 threads (1,019 s), the shift-mode models included, and
every check passed: ``check-abstract`` (8 s), ``check-pins`` (doc/pins.rst
unchanged), ``check-models`` (func and shift models at the three corners,
724 s), ``check-handoff-sdc`` (six sessions, the largest difference +0.0019
ns, func setup at the typical corner), ``timing-tables`` and
``check-abstract-change`` (1.2's abstract equal to 1.1's line for line).
The shift models' values lie within 0.35 ps of the func models'.
``scripts/compare_views.py`` against run 15's views of 1.1 found the
outline, pins, supply straps and obstructions the same, the same 234,369
instances, clock means equal to the third decimal, and model changes only
at ``win_valid`` (clock-to-output -2.227 ns at the slow corner) and
``win_ready`` (setup +0.935 ns, hold -0.224 ns); the integration notes'
section 11 gives them.

Worst setup endpoints by class at the slow corner (``timing-tables``):
register read +0.053 ns, filter and linearizer +0.105 ns, SRAM output
+0.133 ns, output port +0.151 ns (``win_valid``, against its 6.3 ns margin),
input port +0.165 ns (``proj_view`` into the linearizer); hold at the fast
corner: SRAM input +0.030 ns, scan shift path +0.041 ns.

``make handoff-eco`` then built release 1.1's views again from its layout
and run 15's sign-off parasitics (1,089 s): its func models and its abstract
equal run 15's byte for byte, and it adds 1.1's shift models.

runs/metal_nets.png shows the 13 nets of the ECO that carry logic (the four
tie nets left out) between x = 0 and 1,100 um and y = 480 and 720 um,
drawn by ``scripts/net_picture.py`` from the final database: the request
flop at the right, the west edge at the left.
