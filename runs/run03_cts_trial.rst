.. ==============================================================================
.. run03_cts_trial.rst: early clock tree trial on the placed trial netlist
.. ==============================================================================

=========================================
Run 3: clock tree trial after placement
=========================================

The tree stage (``flow/cts.tcl``) ran on the placed database of the RTL
between runs 1 and 2, with the filter's registered coefficient select but
before the views were made back to back. It is a trial of the tree's
structure and of hold repair at the SRAM pins, with placement parasitics.

The stock ``clock_tree_synthesis`` put every ``clk`` sink at 3.2 to 5.3 ns in
every setting tried. It balances latency across the 85 clock gates with long
delay chains, and the gated units spread across the core (lane 1's registers
span about 1,760 x 1,210 um). The stage therefore builds the tree itself: a
``sg13g2_buf_8`` trunk from the south pin to the core centre in segments of at
most 700 um, ``buf_8`` levels of fanout 8, each gate's sinks split into groups
of at most 64 (a gate is cloned for each further group, 61 clones), one
``buf_8`` per group and ``buf_8`` leaves of at most 8 sinks, and ``buf_4`` pads
in front of the shallower groups.

The following table gives the arrivals at the slow corner
(``scripts/clock_report.tcl``).

==========  =====  ========  ======  ======  ======  ==============
Domain      Sinks  Earliest  Mean    Latest  Skew    SRAM clock pins
==========  =====  ========  ======  ======  ======  ==============
clk         9,244  2.234     2.380   2.494   0.260   2.303 to 2.382
hclk          117  0.763     0.770   0.777   0.014   none
==========  =====  ========  ======  ======  ======  ==============

Before repair the setup WNS at the slow corner was -0.356 ns and the hold WNS
-0.623 ns, at ``u_channel/u_sram/A_DIN[42]``. Resizing closed setup, and hold
repair with a margin of 0.08 ns inserted 1,577 ``sg13g2_dlygate4sd1_1``, 5
``buf_8`` and one ``buf_4``: 23,023 um2, or 1.67% of the standard-cell area
(``scripts/hold_area.py``).

::

    corner    setup WNS    setup TNS   hold WNS     hold TNS
    slow          0.016        0.000      0.120        0.000
    fast          2.125        0.000      0.078        0.000

The worst clock-pin slew at the slow corner is 0.269 ns; sign-off's limit of
150 ps at the typical corner was not measured. The clock nets have no
non-default rule or layer assignment yet, so the figures may move after
extraction.
