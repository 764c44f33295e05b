.. ==============================================================================
.. README.rst: run table of fanbeam
.. ==============================================================================

========
fanbeam Runs
========

Each run is named by its number and the commit it ran on. Timing is at the
slow corner (slow_1p08V_125C) unless a corner is named, with the functional
SDC, 5% derates and the locked uncertainty. Before the clock tree, clocks are
ideal and parasitics are estimated from placement. Area is standard-cell area
without the mapper's buffers.

=====  =========  ================  ========  ========  =========  ========  =====  ==========  ====================================
Run    Commit     Stage reached     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Record
=====  =========  ================  ========  ========  =========  ========  =====  ==========  ====================================
1      pre-RTL    global placement  -0.545    -14.775   -0.491     n/a       n/a    1,107,379   run01_trial_placement.rst
2      cd8863d    global placement  -0.325    -0.646    -0.544     n/a       n/a    1,105,441   run02_trial_placement.rst
=====  =========  ================  ========  ========  =========  ========  =====  ==========  ====================================

Run 1 ran on the RTL of commit cd8863d before the views were made back to back and before the filter's coefficient
select was registered; that RTL was not committed on its own. Hold is the
worst hold slack at the slow corner before the tree, which the tree and hold
repair address.
