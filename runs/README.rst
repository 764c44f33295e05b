.. ==============================================================================
.. README.rst: run table of fanbeam
.. ==============================================================================

============
fanbeam Runs
============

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
3      pre-RTL    clock tree        +0.016    0.000     +0.078     n/a       n/a    1,382,264   run03_cts_trial.rst
4      4c216b5    global route      -0.223    -1.378    -0.038     0         n/a    n/a         run04_global_route.rst
5      78246b0    global route      -0.432    -1.914    +0.052     0         n/a    1,376,081   run05_clock_spine.rst
6      9b45ba3    sign-off          -2.422    n/a       -0.030     0         0      1,394,090   run06_signoff.rst
7      5bfc4a1    sign-off          -1.570    -25.09    -0.020     0         0      1,400,789   run07_signoff.rst
8      157f205    sign-off          -0.514    -0.648    +0.041     0         0      1,401,274   run08_eco.rst
9      af84aa1    sign-off, PASS    +0.099    0.000     +0.041     0         0      1,401,635   run09_signoff.rst
10     55e6a24    sign-off, PASS    +0.099    0.000     +0.041     0         0      1,401,635   run10_signoff.rst
11     609fc6b    release, PASS     +0.099    0.000     +0.041     0         0      1,401,635   run11_release.rst
12     c3190cc    1.0, kit's views  -1.002    -15.33    +0.030     n/a       n/a    1,401,635   run12_eco_start.rst
13     db8a42c    ECO, sign-off     -2.092    -21.2     +0.030     0         n/a    1,415,100   run13_eco_working.rst
14     4e8b2df    ECO, sign-off,    +0.050    0.000     +0.030     0         0      1,415,845   run14_eco_record.rst
                  PASS, recorded
15     d1cead4    1.1 release,      +0.050    0.000     +0.030     0         0      1,415,845   run15_release.rst
                  PASS (1.0 and
                  ECO)
16     743279d    1.2 metal ECO,    +0.053    0.000     +0.030     n/a       0      1,415,845   run16_metal.rst
                  sign-off, PASS,
                  recorded
17     6cae0c8    1.2 release,      +0.053    0.000     +0.030     n/a       0      1,415,845   run17_release.rst
                  PASS (1.0, 1.1
                  and 1.2)
18     2359cef    1.2 power by      n/a       n/a       n/a        n/a       n/a    1,415,845   run18_power_breakdown.rst
                  unit and class
19     a9e8ff8    2.0 measures at   -0.142    -1.513    -0.590     n/a       n/a    1,096,950   run19_lp_trials.rst
                  placement and
                  tree (trials)
20     c0466ec    2.0 first full    -2.465    -5.095    +0.032     0         0      1,393,149   run20_lp_first_pass.rst
                  pass, sign-off
                  with misses
21     58ea1ee    1.3 metal ECO,    +0.053    0.000     +0.030     n/a       0      1,415,845   run21_reset_eco.rst
                  sign-off, PASS,
                  recorded
22     ed5cc5c    1.4 metal ECO,    +0.053    0.000     +0.030     n/a       0      1,415,845   run22_table_eco.rst
                  sign-off, PASS,
                  recorded
23     d8b8764    1.5 metal ECO,    +0.052    0.000     +0.030     n/a       0      1,415,845   run23_access_eco.rst
                  make signoff:
                  1.5 PASS,
                  recorded; four
                  levels lost to
                  memory
=====  =========  ================  ========  ========  =========  ========  =====  ==========  ====================================

Runs 1 and 3 ran on RTL that was not committed on its own. Run 1 had neither
the filter's registered coefficient select nor the back-to-back views of
commit cd8863d; run 3 had the first but not the second. Hold in runs 1 and 2
is the worst hold slack at the slow corner before the tree. Hold in run 3 is
the worst over both corners after repair, and its area includes the tree and
the hold cells. Run 4 gives the figures after repair at global route; hold
is the fast corner's. Its clock tree reads 0.717 ns of skew on global-route
parasitics, so it does not meet the tree targets there. Run 5 gives the
same figures for the rebuilt tree, and its area is the tree stage's
standard-cell area with the tree and the hold cells. Runs 6 to 9 give the
sign-off command's figures on the final layout, with the kit's DRC count;
their TNS is the sum over the endpoints that miss setup at the slow corner,
their hold the fast corner's, and their area the standard-cell area of the
final database with the tree, the hold cells and the diodes. Runs 10 and
11 ran from an empty build folder, and run 11 built and checked the
hand-off views as well and applied the release bars. Run 12 timed run 11's
database with the ECO's configuration (the kit's cell views, and 4.3 ns of
input delay at ``win_ready``, 1.0 ns beyond the acquisition buffer's budget).
Run 13 gives the sign-off figures of the ECO's final build on the working
build folder, without DRC. Run 14 gives the reworked ECO's sign-off on the
working build folder, whose figures runs/signoff.csv holds under
fanbeam_eco; it is not a release run. Run 15 is the release run of 1.1 from an empty
build folder: release 1.0 and the ECO both signed off under the release
bars, and the row gives the ECO's figures (release 1.0's equal run 11's).
Run 16 gives release 1.2's metal ECO on the working build folder that run
15 left, with its trial routes, and the sign-off whose figures
runs/signoff.csv holds under fanbeam_metal; it is not a release run. The
metal ECO routes only its changed nets, so no global-route overflow
applies. Run 17 is the release run of 1.2 from an empty build folder:
releases 1.0, 1.1 and 1.2 signed off under the release bars, and the row
gives 1.2's figures (1.0's equal run 11's and 1.1's run 14's).
Run 6's
sign-off TNS was not kept when its build folder was lost; the flow's own
nominal extraction read -527.967 ns there.

Run 18 broke release 1.2's sign-off power down by unit and class. Run 19
judged release 2.0's measures at placement and at the tree on trial
builds, whose figures come from the flow's reports and from OpenSTA's
power with the workload's activity (its record names each variant), so
its WNS and area are those of the kept variant at placement, before the
tree. Run 20 is release 2.0's first full pass on the working build, with
sign-off's figures on its final layout; its area is the final database's
standard-cell area. Run 21 rebuilt releases 1.0 to 1.2 on a new machine and
signed off release 1.3's metal ECO on the working build; its figures are
sign-off's, and overflow is n/a because only four nets were routed, in a
scratch session. Its sign-off of 1.0 with ``--record`` renewed 1.0's rows
of runs/signoff.csv, in which only ``timed_endpoints`` moved, since the
shift mode now times ``scan_en``. Run 22 signed off release 1.4's metal
ECO on the working build after four trial layouts; its figures are
sign-off's, overflow is n/a as for run 21, and the area is unchanged, since
no cell was added or removed. Run 23 built release 1.5's metal ECO after
three trial layouts and ran ``make signoff`` from a clean clone on the
working build, whose 1.5 branch passed; its figures are 1.5's sign-off's.
The sign-offs of 1.0 to 1.4 that the run lost to memory passed on their
own afterwards on the same commit, 1.1's with ``--record``.

runs/signoff.csv is generated, not edited. ``make signoff
SIGNOFF_FLAGS=--record`` has ``signoff run --record`` write it with the
figures of the run, and the last commit that changed it names the run.

The project's own checks each have a record of the bad input on which they
were seen to fail, listed in the following table.

=============================  ===================================================
Record                         Check
=============================  ===================================================
check_floorplan.rst            floorplan and scan targets on the placed database
clock_report_check.rst         insertion delay and skew in each clock domain
hold_area_check.rst            hold-cell area against standard-cell area
celllist_check.rst             masters of the netlist and the routed database
outline_check.rst              frozen outline, aspect and utilization
tm2_check.rst                  TopMetal2 spacing, kit rule TM2.bR
scan_shift_check.rst           scan shift simulation through every chain
xcheck.rst                     four-state run, no unknown control output
coverage.rst                   bench coverage of lines and branches
mutants.rst                    mutant survivors
handoff_checks.rst             hand-off abstract, SDCs, models, pixel latency
check_models_shift.rst         shift-mode models against the block's shift timing
run16_metal.rst                held wiring of a metal ECO (``check-held-wires``)
run22_table_eco.rst            channel-table pin registers against asynchronous clears
run23_access_eco.rst           channel table through a late linearizer reset; held wiring with nets routed again
=============================  ===================================================
