.. ==============================================================================
.. run12_eco_start.rst: release 1.0 timed on the kit's views
.. ==============================================================================

===============================================
Run 12: release 1.0 timed on the kit's views
===============================================

The timing groups of the sign-off command were run on release 1.0's final
database (run 11's, rebuilt byte for byte) with the ECO's configuration,
which names the installed kit's standard-cell Liberty (revision 0.1.4) at
every corner and times ``win_ready`` with the ECO's 4.3 ns of input delay
(specification, section 10.1):

::

    signoff run signoff/fanbeam_eco.toml --only timing -D layout=build/flow/final \
        --out build/signoff/eco_start

This is the ECO's starting point. The sign-off command's lines:

::

    FAIL  slack        41 of 42 items passed, 210 s
            fail setup/func/slow_1p08V_125C: -1.0015 ns (at least 0), win_ready to
            u_ramp_filter/lead_zeros[0]$_DFFE_PP_/D; 45 of 19307 endpoints miss, by 15.33 ns in all
    PASS  clocks       16 of 16 items passed, 329 s
    figures: period_ns=8.333 setup_slack_ns=-1.0015 hold_slack_ns=0.030471

With the acquisition buffer's own 3.3 ns the worst endpoint reads
-0.0015 ns, against +0.099 ns on the platform's revision 0.1.3 in run 11.
All 45 failing endpoints start at ``win_ready``. Hold at the fast corner
reads +0.030 ns against +0.041 ns. The mean clock arrivals move by less
than 0.0004 ns at every corner, so the integration notes' insertion figures
hold on the kit's views too.

The following table gives the setup endpoints at the slow corner by class
(scripts/timing_tables.py), with the number among the 50 worst. Apart from
the window handshake, the worst class is the register read at +0.055 ns.

=======================  =========  ===========  ======
Class                    Endpoints  In worst 50  Worst
=======================  =========  ===========  ======
input port               411        49           -1.002
register read            1875       1            +0.055
filter and linearizer    1866       0            +0.105
SRAM output              256        0            +0.133
edge fitter              499        0            +0.193
lane arithmetic          1805       0            +0.235
sequencer                876        0            +0.322
clock gating             157        0            +0.328
crossbar and bank ports  1723       0            +0.868
output port              135        0            +2.230
reset recovery           2168       0            +3.503
SRAM input               460        0            +4.362
scan shift path          9338       0            +5.190
other                    2          0            +5.820
crossings                39         0            +6.555
=======================  =========  ===========  ======

The following table gives the hold endpoints at the fast corner by class.

=======================  =========  ===========  ======
Class                    Endpoints  In worst 50  Worst
=======================  =========  ===========  ======
SRAM input               460        44           +0.030
scan shift path          9338       3            +0.035
filter and linearizer    1923       3            +0.036
lane arithmetic          1805       0            +0.072
crossbar and bank ports  1723       0            +0.093
input port               93         0            +0.094
output port              135        0            +0.129
edge fitter              757        0            +0.133
register read            1909       0            +0.153
other                    2          0            +0.167
reset recovery           2166       0            +0.178
sequencer                877        0            +0.182
clock gating             157        0            +0.495
SRAM output              256        0            +1.778
=======================  =========  ===========  ======

The flow's own reading of release 1.0 (final extraction, kit's views) gives
+0.017 ns of setup at the slow corner and +0.030 ns of hold at the fast
corner. With sign-off on the same revision, flow and sign-off agree on hold
to 0.001 ns.
