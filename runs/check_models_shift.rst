.. ==============================================================================
.. check_models_shift.rst: the shift-mode models' check, seen to fail
.. ==============================================================================

=========================================
Shift-mode models: check seen to fail once
=========================================

``check-models`` compares each shift-mode model with the block's own shift
timing, as it does the func model. Before it joined ``make signoff`` it ran
on release 1.1's layout (run 15's build: final.v and the flow's SPEF of each
corner), with models written by ``write_model.tcl`` with ``MODEL_MODE=shift``.

A copy of the slow corner's maximum shift model had one arc made 0.030 ns
smaller, the setup of ``scan_in[2]`` to ``clk`` on a rising edge (one line
changed by ``sed``). The check at the slow corner printed::

    FAIL  shift slow: check scan_in[2] setup rise (clk): block 49.0360, model 49.0660 ns, off by +0.0300 beyond 0.001
    check_models: FAIL, 1 findings, func and shift models at slow in 234 s

and exited with 1. On the models as written it passed at all three corners
in 671 s: setup and hold of 203 arcs each within 0.0001 ns, the output
arrivals of 270 arcs equal, interpolation within 0.0051 ns and the clock
latency equal at the slow corner, with OpenSTA's warning 473 allowed twice
in each shift model session (shift.sdc's two hold exceptions end at
register pins, which the model has none of). The func part of its report
equalled run 15's line for line but for the session times.

Each of the following also failed, once each: shift models present and no
``--shift-sdc``, an empty models folder, a func model copied under the shift
name (library ``fanbeam_slow`` where ``fanbeam_shift_slow`` was expected), a
missing minimum model, and a mode that is neither func nor shift. The func
models that the changed script writes equal those of the script before the
change, byte for byte at all three corners.
