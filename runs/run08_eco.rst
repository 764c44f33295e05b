.. ==============================================================================
.. run08_eco.rst: first ECO on the routed database
.. ==============================================================================

=======================================
Run 8: first ECO on the routed database
=======================================

Commit 157f205 adds an extraction stage and puts the ECO stage between the
detailed route and the final database. ``make signoff SIGNOFF_FLAGS=--record``
reused every stage of run 7 up to the detailed route and ran the
extraction, one ECO round, the final stage, the own checks and the sign-off
command.

Cause and fix
=============

The ECO attempts of run 6 extracted parasitics in the session that then
routed again. Extraction drops the router's patches, so the route of the
database read back met ``DRT-1010`` and hundreds of thousands of
violations. The extraction now runs in a stage of its own, which writes no
database. It writes one SPEF for each corner with sign-off's scaling, which
multiplies capacitance by 1.12 at the slow corner and 0.88 at the fast one
through the SPEF's capacitance unit. The ECO reads those files, repairs, and
routes only the nets of new, moved and resized cells again.

Two trial rounds on run 7's route settled the rest of the stage:

* Nets that ``repair_design`` creates had no parasitics at all
  (``EST-0027``), and it split an enable net of eight loads and a diode with
  an ``sg13g2_buf_1`` that then drove 263 fF. Those nets are now estimated
  from placement. Estimates from the incremental global route stopped the
  stage with ``RSZ-0074``.
* Fillers placed before the ECO's detailed route stopped the router. They
  now go in after it.

Results
=======

The ECO changed 54 cells and routed 133 nets again without a router
violation. The following table compares run 7 with run 8 (sign-off
figures, slow corner setup and fast corner hold).

==========================================  =================  =================
Figure                                      Run 7              Run 8
==========================================  =================  =================
Setup WNS (ns)                              -1.570             -0.514
Setup endpoints missing                     103                5
Setup TNS (ns)                              -25.09             -0.648
Hold WNS (ns)                               -0.020             +0.041
Slew misses, slow corner (pins)             3                  0
Capacitance misses, slow corner (pins)      16                 12
Antenna nets                                0                  1
Nets with partial parasitics                1                  1
Standard-cell area (um2)                    1,400,789          1,401,274
==========================================  =================  =================

The verdict was ``SIGNOFF FAIL`` with 25 checks passed:

::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net26775 on Metal3 at clock_gate_clone_29/SCE (ratio 267.66, at most 200.00)
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 93937 loaded nets have no or partial parasitics (unrouted or open?): tie_macro_132_net
    FAIL  electrical   13 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 12 pins over; worst u_control_regs/place18621/X 350.4 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 4 pins over; worst u_control_regs/place18621/X 316.7 fF (at most 300)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.51396 ns (at least 0), u_reg_bridge/reg_addr[4]$_DFFE_PP_/Q to u_control_regs/reg_rdata[12]$_DFFE_PP_/D; 5 of 19307 endpoints miss

DRC, LVS, IR drop (0.235% on VDD, 0.226% on VSS), power (74.15 mW) and
the own checks passed.

Diagnosis
=========

* The ECO judged its own repair at +0.105 ns, but new and resized cells are
  judged on estimates until they are routed. A second and a third round,
  each on the extraction of the round before, were tried on the same route:
  the flow's extraction with sign-off's scaling read -0.626, -0.102 and
  +0.020 ns after rounds one to three, with hold at +0.030 ns.
* ``repair_design`` judges a net by its Steiner estimate, so the nets that
  extraction puts over the capacitance limit stayed as they were.
* The antenna repair after the ECO's route left one net, and the stage ran
  only one round of it.
* Routing ``tie_macro_132_net`` again gave the same split: the extraction
  joins the tie cell with five diodes and the eight SRAM pins with three
  other diodes, and nothing between the two parts.

Fixes for the next run
======================

* Three ECO rounds, each with an extraction stage of its own.
* Nets that extraction puts over the slew or capacitance limit are repaired
  one at a time with half the limit as margin.
* A tie net with split parasitics gets a second tie cell for the loads
  that had none.
* Antenna repair and routing repeat up to three times.
