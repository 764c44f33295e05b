Floorplan and scan check: first runs
====================================

``scripts/check_floorplan.py`` holds the placed database and the flow settings
to the floorplan and scan targets: the 1.5:1 outline, the 52% starting
utilization, SRAM keep-outs, orientations, pin edges and columns, pin sides by
prefix, the signal layers, and eight balanced chains with the hclk flops at
the head of one chain behind the lockup latch. It ran on a stand-in top with
the block's ports, its seven SRAMs and about 15,000 cells of pipelined logic,
taken through ``make flow-ci`` with ``constraints/func.sdc``, and passed all
checks.

A copy of that ``5_place.odb`` with ``u_bank_2/u_sram`` turned from MX to R0
and ``scan_in[3]`` cut from its first flop failed as it should::

    $ openroad -python -no_init -exit scripts/check_floorplan.py --settings flow/settings.tcl \
          --floorplan build/flowtest/flow/2_floorplan.odb --placed build/flowtest/bad_place.odb
    FAIL  orientation u_bank_2/u_sram R0, planned MX
    FAIL  keep-outs clear          385 cells inside SRAM keep-outs
    FAIL  scan chains              8 chains; chain 3 forks or breaks after 0 cells
    FAIL  scan coverage            889 of 1016 flops on chains
    FAIL  scan balance             lengths 127 127 127 0 127 127 127 127
    FAIL  hclk chain head          68 hclk flops in 0 chain(s), lockup latch between domains
    check_floorplan: 6 failed: orientation u_bank_2/u_sram keep-outs clear scan chains ...
    exit 1

Turning the bank in place also moved it over placed cells, which the keep-out
check caught. The check has not yet run on the design's own netlist.
