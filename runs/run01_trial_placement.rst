.. ==============================================================================
.. run01_trial_placement.rst: first full-size synthesis and placement
.. ==============================================================================

====================================
Run 1: first synthesis and placement
====================================

The first full-size RTL went through ``make place``. Synthesis mapped
85,717 cells with the mapper's buffers, 79,870 without them, against the
plan's estimate of 38,000 (the table in the specification, section 9.1).
The lanes, the filter and the linearizer are each about twice their
estimates, because the kit has no adder cells. ``LANES`` stays at 2.

Placement on the 2,441 x 1,618 um core passed the floorplan check. The
placed timing at the slow corner missed by 0.545 ns:

::

    corner    setup WNS    setup TNS   hold WNS
    slow         -0.545      -14.775     -0.491
    fast          2.335        0.000     -0.204

The worst path ran from ``u_ramp_filter/mac_valid[2]`` through 1.7 ns of
buffering of its fanout of 128, the select of eight coefficients, and a
16 x 8 multiply into ``low_product_q``. The coefficients were then selected
one cycle earlier, beside the pre-add, into registers (128 flip-flops).

A second group of failing endpoints was the ``SCE`` pins of scan flip-flops,
reached from ``scan_en`` through the 8 ns bound between the clocks. The test
pins are static in operation and are timed at 50 ns in the shift mode, so
the flow's reading of the functional SDC now leaves their setup untimed and
repairs only their hold. Sign-off's functional mode holds them at 0 by case
analysis, so this changes nothing there.
