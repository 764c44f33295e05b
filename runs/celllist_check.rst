Cell list: restricted views and master check
============================================

``scripts/celllist.py build/celllist/kit`` read the kit's standard-cell Liberty at
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C and its cell LEF. It removed
the same seven of 84 cells at all three corners and wrote 80 approved masters
(77 cells and the three SRAM macros). The table gives the cells it removed.

=========================  ========================================================================
cell                       reason printed by the script
=========================  ========================================================================
sg13g2_mux4_1              X selects one of 4 data inputs by 2 selects
sg13g2_a221oi_1            inverting and-or function of 5 inputs on Y
sg13g2_sdfbbp_1            flip-flop with both clear and preset
sg13g2_buf_16              buffer of drive 16, above 8
sg13g2_inv_16              inverter of drive 16, above 8
sg13g2_dlygate4sd2_1       delay cell of 0.276 ns, longer than sg13g2_dlygate4sd1_1 (0.196 ns)
sg13g2_dlygate4sd3_1       delay cell of 0.555 ns, longer than sg13g2_dlygate4sd1_1 (0.196 ns)
=========================  ========================================================================

The delays are at the slow corner, at 0.02 ns input slew and 1 fF load. The kit
has no tap cells, so fill, decap and ``sg13g2_antennanp`` are the only
physical-only masters on the list. The SRAM macros are used as installed. Their
fast Liberty is characterized at fast_1p32V_m55C, while the cells' fast corner
is fast_1p32V_m40C. A Liberty file cut short in a copy of the kit stopped the
script with exit 1 and the line that could not be read.

``scripts/check_cells.py`` refused the netlist with a 4-input multiplexer::

    $ python3 scripts/check_cells.py --approved build/celllist/kit/approved_cells.txt \
          tests/cases/check_cells/mux4_select.v
    check_cells: tests/cases/check_cells/mux4_select.v: 3 instances of 3 masters
    check_cells: tests/cases/check_cells/mux4_select.v: not approved: sg13g2_mux4_1 (1)
    check_cells: FAIL
    exit 1

It accepted the approved twin, a stand-in netlist synthesized by Yosys against
the restricted slow Liberty, and the OpenDB linked from that netlist::

    $ python3 scripts/check_cells.py --approved build/celllist/kit/approved_cells.txt \
          tests/cases/check_cells/mux2_select.v build/sdc/stub_synth.v build/sdc/stub.odb
    check_cells: tests/cases/check_cells/mux2_select.v: 3 instances of 3 masters
    check_cells: build/sdc/stub_synth.v: 362 instances of 11 masters
    check_cells: build/sdc/stub.odb: 362 instances of 11 masters
    check_cells: PASS
    exit 0

An OpenDB linked from ``mux4_select.v`` with the full kit LEF failed in the same
way as the netlist. A file that is missing, unreadable or holds no instance
exits with 2. The check has not yet run on the design's own netlist or routed
database.
