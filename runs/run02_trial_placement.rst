.. ==============================================================================
.. run02_trial_placement.rst: trial netlist placed within 5% of the period
.. ==============================================================================

==========================================
Run 2: trial netlist at global placement
==========================================

Commit cd8863d, ``make place check-floorplan`` with 6 threads. Synthesis gave
79,870 cells without the mapper's buffers and 1,105,441 um2 of standard
cells. With 945,236 um2 of macros the 52% starting utilization gives a core of
2,441.28 x 1,617.84 um. All floorplan and scan checks passed: eight chains of
1,168 or 1,169 flip-flops, 116 ``hclk`` flip-flops at the head of one chain
behind the lockup latch.

::

    corner    setup WNS    setup TNS   hold WNS
    slow         -0.325       -0.646     -0.544
    fast          2.396        0.000     -0.223

The worst setup slack, -0.325 ns, is within the trial target of -0.42 ns (5%
of the period). Six endpoints fail: the filter's 16 x 8 partial products
(``low_product_q``) and three bits of the register read data in
``control_regs``. These are left to timing repair after the tree.

Hold at the SRAM input pins before the tree misses by up to 0.43 ns at the
slow corner on the banks' ``B_DIN`` pins and by about 0.22 ns at the fast
corner, as the design review expected. It is met after the tree by delay
cells at the pins. The per-pin figures are in the flow's report
``5_place_macro_hold.rpt``.

The early sign-off run (``signoff run --early``) on the placed database of the
same RTL passed the sdc, constrained and exceptions checks.
