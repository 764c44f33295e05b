.. ==============================================================================
.. run19_lp_trials.rst: release 2.0's measures at placement and at the tree
.. ==============================================================================

===========================================================
Run 19: release 2.0's measures at placement and at the tree
===========================================================

Each measure of release 2.0 was built into the flow of 2.0 (lp/config.mk
and the stage scripts in lp/, as committed with this record) and judged
at placement or after the clock tree, at the slow corner for timing. The
power at those stages comes from ``scripts/place_power.tcl``: OpenSTA's
``report_power`` at the typical corner on the placed or tree database,
with placement parasitics and the pin activity that sign-off's power
check wrote for that database's netlist over the sustained workload.
Sign-off's power check itself cannot run there, since it extracts routed
wires, and stops with "extraction found no routed net" once the activity
is written. These figures are lower than sign-off's, because they carry
no routed wire, and serve to compare variants of one stage. The RTL of
each row is named in the table. "2.0 gates" is 1.2's RTL with the clock
gates of the linearizer and sequencer, and "prefix adders" adds the
adders of lp/rtl.patch.

Placement
=========

The following table gives the synthesized netlist without the mapper's
buffers and the placed database with ideal clocks.

=============================================  ======  ===========  ========  ========  ==========
Variant                                        Cells   Area (um2)   WNS (ns)  TNS (ns)  Power (mW)
=============================================  ======  ===========  ========  ========  ==========
1.2 RTL, Kogge-Stone, no Booth (as 1.2)        79,705  1,105,708    -0.336    -1.114    52.404
1.2 RTL, Kogge-Stone, Booth                    79,567  1,109,404    -0.113    -0.113    52.563
1.2 RTL, Brent-Kung, Booth                     74,895  1,076,654    -3.439    -241.519  52.076
1.2 RTL, Brent-Kung, no Booth                  76,226  1,082,966    -3.524    -255.502  not run
2.0 gates, Kogge-Stone                         79,663  1,105,634    +0.018    0.000     47.031
2.0 gates, bank and isolation, Kogge-Stone     80,105  1,109,473    -0.156    -0.619    48.291
2.0 gates, prefix adders, Brent-Kung           78,446  1,096,950    -0.142    -1.513    46.620
=============================================  ======  ===========  ========  ========  ==========

Booth encoding reaches only the filter's and linearizer's 16 x 8
products, since the lanes' and the sequencer's multipliers are written as
radix-4 Booth rows already. It added 0.159 mW and 3,696 um2 with the
Kogge-Stone map, so it was dropped, although its placed timing was 0.22 ns
better.

The Brent-Kung map (with Booth) took 0.33 mW and 2.6% of the area out
against 1.2's synthesis, but missed
setup by 3.4 ns in the edge fitter's dividers (``difference`` of the
serial divider), by 1.4 ns at the filter's accumulator and by 1.2 ns at
the sequencer's multiplier, with 0.155 ns at the lanes' Newton step:

::

  UNIT u_edge_fitter        70   -3.439
  UNIT u_ramp_filter        29   -1.389
  UNIT u_sequencer          40   -1.201
  UNIT g_lane[0].u_lane      5   -0.155

Those four adders were then written as Kogge-Stone prefix adders in the
RTL (``prefix_adder``, the filter's after a carry-save tree), and the
Brent-Kung map was kept for the rest. That keeps about a third of the
map's saving in cells and area, and 0.411 mW at placement against the
gates alone with the Kogge-Stone map. The 12 endpoints still short at placement (-0.142 ns) are
the lanes' pixel-step, coordinate and interpolation adds, which the
repair after the tree takes.

The bank and isolation patch skips the bank read and write of a slot
that contributes nothing outside a tile's first view, and holds the
lanes' multiplier operands for it. In the bench's sustained workload every
one of the 524,288 slots contributes, so it saves nothing there, and its
two clock gates per lane, its flags and its pin flops cost 1.26 mW at
placement. Only ``+test=edge`` has empty slots (15,880 of 61,440, with
15% of the bank reads and writes skipped). The measure was dropped, and
2.0's RTL does not carry it.

Clock tree
==========

The tree stage of the flow (lp/cts.tcl, which runs 1.0's tree builder)
was run with ``sg13g2_buf_8`` and with ``sg13g2_buf_4`` leaf buffers. The
arrivals are the tree stage's own report at the slow corner with
placement parasitics, and the slack is after its repair.

=============================================  ==============  ==========  =========  ==========
Variant                                        Latest (ns)     Skew (ns)   WNS (ns)   Power (mW)
=============================================  ==============  ==========  =========  ==========
1.2 RTL, Kogge-Stone, Booth, buf_8 leaves      2.064           0.363       +0.044     71.612
1.2 RTL, Kogge-Stone, Booth, buf_4 leaves      2.141           0.423       -0.333     68.273
1.2 RTL, Kogge-Stone, no Booth, buf_4 leaves   2.168           0.349       -0.311     68.321
2.0 gates, Kogge-Stone, buf_4 leaves           2.108           0.326       -0.239     60.436
=============================================  ==============  ==========  =========  ==========

The smaller leaves take 3.34 mW of clock power (13.056 to 9.718 mW) for
0.08 ns more insertion and 0.06 ns more skew, within the 2.7 ns and 0.6 ns
limits, so lp/cts.tcl keeps them. The gates of the linearizer and the
sequencer take 7.89 mW at the tree, against 5.37 mW at placement, since
the leaves below a closed gate stop as well.

Not run
=======

No variant was routed here, and none has sign-off's power. The gates'
placement in the tree and the balance of gated and free branches are
judged on the full pass (run 20). Sizing after closure is not part of
this run.
