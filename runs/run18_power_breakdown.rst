.. ==============================================================================
.. run18_power_breakdown.rst: release 1.2's power by unit and class
.. ==============================================================================

===================================================
Run 18: release 1.2's power by unit and by class
===================================================

Release 1.2's final database (run 16's, equal to run 17's) was signed off
for power alone, ``signoff run signoff/fanbeam_metal.toml --only power``,
at commit 2359cef. It gave ``power_mw`` = 75.274 at the typical corner over
the bench's sustained workload (2,368,876 ns), as run 17 did. The
per-instance table of that run (power/instances.tsv) was then summed by
``scripts/power_breakdown.py``, which takes each cell's unit from its
instance path and each clock-tree cell's unit from the registers below it.
Clock gates cloned by the tree builder count with the unit that they
clock. Leakage is given apart from the dynamic power of each class. The
script fails on a table that it cannot read, and was seen to on a copy
whose 50th line had lost its last field (``FAIL  power_breakdown:
/tmp/bad.tsv:50: 5 fields``).

Breakdown
=========

The following table gives the power in mW, with each unit's registers and
how many of them sit behind a clock gate.

=================  ==========  ======  =========  =============  ======  =======  ======  =====  =====
Unit               Clock tree  Gates   Registers  Combinational  Macros  Leakage  Total   Flops  Gated
=================  ==========  ======  =========  =============  ======  =======  ======  =====  =====
u_bank_crossbar    3.040       0.057   6.139      1.973          8.491   0.004    19.704  1853   1024
g_lane[1].u_lane   2.766       0.081   5.755      5.189          2.497   0.003    16.289  936    936
g_lane[0].u_lane   2.494       0.067   5.777      5.141          2.498   0.003    15.979  935    935
u_sequencer        2.719       0.000   3.870      0.093          0.000   0.002    6.684   878    0
u_linearizer       2.323       0.000   3.317      0.571          0.000   0.002    6.213   717    0
u_ramp_filter      1.512       0.053   2.551      1.866          0.000   0.003    5.986   1239   1189
u_control_regs     0.932       0.100   1.246      0.060          0.099   0.003    2.440   1822   1594
u_reg_bridge       0.482       0.000   0.723      0.024          0.000   0.000    1.229   186    0
top level          0.000       0.000   0.003      0.324          0.000   0.000    0.328   1      0
u_edge_fitter      0.138       0.023   0.051      0.099          0.000   0.001    0.313   759    758
u_ahb_slave        0.027       0.000   0.069      0.003          0.000   0.000    0.100   22     0
u_reset_sync       0.000       0.000   0.010      0.000          0.000   0.000    0.011   2      0
Total              16.433      0.381   29.512     15.342         13.585  0.020    75.274  9350   6436
=================  ==========  ======  =========  =============  ======  =======  ======  =====  =====

The class totals equal sign-off's own figures (clock 16.816 = tree plus
gates, sequential 29.519, combinational 15.352, macro 13.587, leakage
0.020). The registers' power is almost all clock-pin power. Their internal
power is 27.411 mW and their output switching 2.098 mW, and the
sequencer's 878 flops take 3.854 mW internal against 0.016 mW switching.
An ungated flop costs about 4.4 uW at 120 MHz, and its leaf of the tree
about 3 uW more. Of the tree, the 1,224 ``sg13g2_buf_8`` leaf buffers take
10.394 mW (5.815 internal, 4.580 switching into the flops' clock pins and
the leaf wires), the 211 group buffers 2.663 mW and the 481 balancing
``sg13g2_buf_4`` cells 1.118 mW.

Synthesis of 1.2's RTL
======================

The arithmetic measures were first tried on 1.2's RTL at synthesis, with
lp/config.mk. Cells and area are counted without the mapper's buffers, by
the floorplan stage's unit table.

=========================================  ======  ===========  =======================
Synthesis                                  Cells   Area (um2)   Chip area, synthesis
=========================================  ======  ===========  =======================
Kogge-Stone map, no Booth (1.2 as built)   79,705  1,105,708    2,104,627
Kogge-Stone map, Booth                     79,567  1,109,404    2,112,267
Brent-Kung map, no Booth                   76,226  1,082,966    2,081,400
Brent-Kung map, Booth                      74,895  1,076,654    2,075,613
=========================================  ======  ===========  =======================

The lanes' Newton step, coordinate, square,
interpolation and weight products and the sequencer's shared multiplier are
already written as radix-4 Booth rows with carry-save trees, so the Booth
pass maps only the filter's sixteen and the linearizer's two 16 x 8
products. The Brent-Kung map takes 4.4% of the cells and 2.1% of the
standard-cell area out, and Booth with it 1.7% of the cells more.

Estimates
=========

Each estimate below scales a figure of the breakdown by the share of
registers or cells that a measure reaches and the share of cycles in which
they still work. The sustained workload asks for 159 samples in each view
of 1,024 cycles, so the linearizer's stages behind the tag check work in
about 17% of the cycles (159 samples and about 12 cycles of pipeline). The
sequencer's per-view arithmetic works for a few tens of cycles in each
view, taken here as at most 5%.

====================================  ==============================================================  =============
Measure                               Basis                                                           Estimate
====================================  ==============================================================  =============
Linearizer clock gates                80% of 717 flops, 5.640 mW of registers and tree, 17% open      3.7 mW
Sequencer clock gates                 80% of 878 flops, 6.589 mW of registers and tree, 5% open       5.0 mW
Brent-Kung adder map                  4.4% fewer cells in units with 14.7 mW combinational            0.6 mW
Booth multipliers                     1.7% fewer cells with the Brent-Kung map                        0.2 mW
Bank accesses of empty slots          8.491 mW of bank macros, times the share of skipped slots       see below
Operand isolation                     about 7 mW in the lanes' multipliers, times that share          see below
Clock tree leaves and gate placement  5.815 mW internal in leaf buffers                               after tree
Sizing after closure                  15.342 mW combinational                                         after closure
====================================  ==============================================================  =============

The gates and the adder map together come to about 9.5 mW, so 1.2's
75.274 mW would fall to about 65.8 mW, below the 67.7 mW target. The
bank and isolation measures scale with the share of pixel slots that
contribute nothing in a view other than a tile's first, which the
bench's workload gives once the RTL counts it. Their estimate stays open
until then. The register bridge (186 flops, 1.229 mW, none gated) and the
control registers' 228 ungated flops are the other clock-pin power that the
breakdown shows outside the plan's measures.

Not run
=======

The breakdown rests on the typical corner's power of one workload, as
sign-off measures it, without glitches. No estimate was checked against a
layout here. Booth and the adder map are judged again at placement.
