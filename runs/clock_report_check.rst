Clock insertion and skew check: first runs
==========================================

``scripts/clock_report.tcl`` reads a database at the slow corner alone
(slow_1p08V_125C Liberty for the cells and the SRAMs), with the functional
SDC, propagated clocks and placement parasitics. It takes the latest arrival
of each clock's rising edge at every register, latch and SRAM clock pin, and
fails if a clock's latest arrival exceeds the insertion limit, if the spread
between its earliest and latest sink exceeds the skew limit, or if a register
clock pin has no clock arrival. ``make check-clock`` runs it on
``build/flow/6_cts.odb`` with the limits of 2.7 ns and 0.6 ns.

The runs held the stage's stamp with ``-o``, since the RTL had changed after
synthesis and make would otherwise have rebuilt every stage first. On the database of the clock tree stage it passed::

    $ make -o build/flow/6_cts.stamp check-clock
    clock       sinks   macros   earliest       mean     latest       skew             macro pins
    clk          9244       13      2.234      2.380      2.494      0.260         2.303 to 2.382
    hclk          117        0      0.763      0.770      0.777      0.014                   none

    PASS  clk    insertion 2.494 ns at u_bank_crossbar/g_line_max[5].entry[19]$_DFF_P_/CLK, limit 2.700 ns
    PASS  clk    skew 0.260 ns, earliest at g_lane[1].u_lane/n_one_q2[0]$_DFF_P_/CLK, limit 0.600 ns
    PASS  hclk   insertion 0.777 ns at u_reg_bridge/held_addr[10]$_DFFE_PP_/CLK, limit 2.700 ns
    PASS  hclk   skew 0.014 ns, earliest at u_reg_bridge/transfer_rdata[0]$_DFFE_PP_/CLK, limit 0.600 ns
    PASS  0 register clock pins without a clock arrival
    clock_report: all passed

A copy of that database with ten ``sg13g2_buf_8`` in series in front of the
leaf buffer ``clk_leaf_100`` failed on both limits::

    $ make -o build/flow/6_cts.stamp check-clock CLOCK_DATABASE=build/flowcts/long_branch.odb
    clock       sinks   macros   earliest       mean     latest       skew             macro pins
    clk          9244       13      2.234      2.381      3.410      1.176         2.303 to 2.382
    hclk          117        0      0.763      0.770      0.777      0.014                   none

    FAIL  clk    insertion 3.410 ns at u_ramp_filter/window[25][10]$_DFFE_PP_/CLK, limit 2.700 ns
    FAIL  clk    skew 1.176 ns, earliest at g_lane[1].u_lane/n_one_q2[0]$_DFF_P_/CLK, limit 0.600 ns
    PASS  hclk   insertion 0.777 ns at u_reg_bridge/held_addr[10]$_DFFE_PP_/CLK, limit 2.700 ns
    PASS  hclk   skew 0.014 ns, earliest at u_reg_bridge/transfer_rdata[0]$_DFFE_PP_/CLK, limit 0.600 ns
    PASS  0 register clock pins without a clock arrival
    clock_report: 2 failed
    make: *** [Makefile:133: check-clock] Error 1

The unchanged database failed a skew limit tightened to 0.2 ns::

    $ make -o build/flow/6_cts.stamp check-clock CLOCK_MAX_SKEW=0.2
    ...
    FAIL  clk    skew 0.260 ns, earliest at g_lane[1].u_lane/n_one_q2[0]$_DFF_P_/CLK, limit 0.200 ns
    ...
    clock_report: 1 failed

A database that does not exist stops the check with
``FAIL  clock report could not run: no database ...`` and exit 1.

Both runs used placement parasitics. The figures are to be measured again on
the routed database.
