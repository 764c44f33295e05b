Hold cell area check: first runs
================================

``scripts/hold_area.py`` reads a database with odb and counts the cells that
hold repair inserted, which ``repair_timing`` names ``holdN`` below the
module of their load. It sums their area against the standard-cell area
(fill, decap and antenna cells left out) and fails at a share of 8% or more.
It also counts delay cells that do not carry the hold name, so that a change
in the naming shows. ``make check-hold-area`` runs it on
``build/flow/6_cts.odb``.

The runs held the stage's stamp with ``-o``, since the RTL had changed after
synthesis and make would otherwise have rebuilt every stage first. On the database of the clock tree stage it passed::

    $ make -o build/flow/6_cts.stamp check-hold-area
    master                          cells
    sg13g2_buf_4                        1
    sg13g2_buf_8                        5
    sg13g2_dlygate4sd1_1             1577
    hold cells                       1583
    hold cell area                    23022.9 um2
    standard-cell area              1382264.4 um2
    delay cells not named hold          0
    PASS  hold cells take 1.67 % of standard-cell area, limit 8.00 %

The count matches the 1,583 cells that the stage found by comparing the
instances before and after its hold repair. With the limit tightened to 1.5%
the same database failed::

    $ make -o build/flow/6_cts.stamp check-hold-area HOLD_AREA_LIMIT=1.5
    ...
    delay cells not named hold          0
    FAIL  hold cells take 1.67 % of standard-cell area, limit 1.50 %
    make: *** [Makefile:137: check-hold-area] Error 1

A database that does not exist stops the check with
``FAIL  hold_area: no database ...`` and exit 1.
