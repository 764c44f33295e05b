.. ==============================================================================
.. mutants.rst: mutant runs and their survivors
.. ==============================================================================

=============
Mutant runs
=============

``signoff run signoff/fanbeam.toml --only mutants`` draws 30 mutants over all
modules and 20 in control logic.

With the workload run alone in the bench, 24 of 30 and 14 of 20 were caught,
below the first bar. With all twelve runs, 28 of 30 and 17 of 20 were caught
and five survived. The edge case then gained a tile whose window start moves
with bit 4 of the second corner divider's remainder, and a window ending at
word 510 that needs all fifteen zero outputs of the filter's tail. With them,
29 of 30 and 18 of 20 are caught (2 more proved equivalent).

The following table lists the survivors and why no test of the ports catches
them. The reasons come from reading the RTL; the check's own proof did not
decide them.

============================================  ==================================================
Survivor                                      Reason
============================================  ==================================================
``u_sequencer.any_used_q`` stuck at 1         With no corner in range the window is still empty,
                                              so only ``win_first`` and ``win_count`` differ,
                                              while ``win_valid`` is low, where the interface
                                              leaves them undefined
``u_sequencer.slot_issue`` never reset        Reloaded from 0 on the first edge in reset; every
                                              user of it is itself in reset in that cycle
``u_sequencer.active_gated`` never reset      Read only when a slot issues, and reloaded at the
                                              start of every view
============================================  ==================================================
