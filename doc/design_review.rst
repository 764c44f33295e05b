.. ==============================================================================
.. design_review.rst: review findings and the tests that cover them
.. ==============================================================================

========================
fanbeam Design Review
========================

1. Findings
===========

The architecture plan was reviewed before design work against the customer's
requirements, by working concrete cases through it. A second reading of the
plan added cases R2-1 to R2-3. The following table gives each finding that
held, its severity, the fix and what covers it. Bench runs are named by their
``+test`` argument. Assertions are in the RTL and are checked in every bench
run. The status column says whether the covering test has passed on the
current design (commit of the bench's last change, runs/README.rst). DR-7
and DR-8 are measured on the final layout of the last complete sign-off
run, DR-7 by the sign-off command's hold check at the SRAM inputs and DR-8
by the project's insertion-delay check. DR-10 is covered by the outline
check on the final database. DR-13 applies only at 3 lanes, which were not
chosen; the lane's slot counter handles it and the lane bench ran it at 3
lanes.

=====  ==========================================  ========  ==================================================  ==============================================  ========
ID     Failing case                                Severity  Fix                                                 Covered by                                      Status
=====  ==========================================  ========  ==================================================  ==============================================  ========
DR-1   ``res_ready`` low for 200 to 300 cycles in  serious   Lane issue in a tile's first view waits at a line   ``backpressure``; assertion in ``bank_port``    passes
       a tile's first view lets the lanes write              boundary until the fitter has granted the line; a   (no first-view write ahead of the fitter's
       lines that the fitter has not read                    granted line is read without stalling               read)
DR-2   Two read passes per line leave no margin    serious   Bank ports keep each line's maximum in the last     ``workload`` (each tile change's cost, the      passes
       at 2 lanes                                            view; the fitter reads each line once, 16 cycles    exact 256-view total)
DR-3   Late host writes to the next tile's         serious   ``COMMIT`` bit; the geometry is taken one view      ``commit``; assertion in ``sequencer``          passes
       geometry tear its first window                        before the change; ``NEXT_*`` writes while
                                                             committed get ERROR
DR-4   A synchronized ``hresetn`` drops transfers  serious   ``hresetn`` is used directly; the core's reset      ``fabric_reset``                                passes
       in the first cycles after reset with OKAY             state reaches ``hclk`` through a synchronizer
                                                             without reset
DR-5   Stale samples after a core reset enter the  serious   With no request outstanding every sample is         ``core_reset``                                  passes
       restarted run                                         dropped and counted; the acquisition buffer must
                                                             drop its response on reset (interface, 3.2)
DR-6   Unit estimates undercount multipliers       serious   Estimates recounted; first synthesis sets LANES     First-synthesis count, runs/                    done
DR-7   SRAM input hold of about 1.05 ns at the     serious   Macros clocked level with their registers; delay    Sign-off hold at the SRAM inputs, slow and      passes
       slow corner is not met by clock lead                  cells between pin registers and macro pins          fast corners, runs/
DR-8   Clock budget too small for gates and        serious   1.5 ns to the gates, 1.0 ns gate and three levels   ``check-clock-final`` on the final layout       passes
       leaves
DR-9   Columns could not hold the macros with      minor     Columns of 830, 630 and 730 um; tables beside the   Floorplan check in CI                           passes
       keep-outs                                             filter
DR-10  52% utilization not told from the final     minor     52% is the starting figure from synthesis; both     Floorplan check and ``check-outline`` print     passes
       figure                                                are reported                                        both
DR-11  Acquisition budget stated for 2 lanes only  minor     Budget given for any lane count (specification,     ``workload``, ``slow_acquisition``              passes
                                                             4.4)
DR-12  A 128-word window needs 159 samples         minor     Up to 159 samples requested                         ``edge`` (pixel in a full window's last word)   passes
DR-13  At 3 lanes slot 2,048 wraps to pixel        minor     The slot past pixel 2,047 carries no update         Lane assertion; 3 lanes not chosen              n/a
       (0, 0)
R2-1   A tile outside the fan gives an empty       serious   No request for an empty window; the view adds 0;    ``edge`` (empty-window view)                    passes
       window and the run hangs                              ``win_count`` is never 0
R2-2   The lane's reciprocal is slightly low, so   serious   One word of margin on each side of the window       ``edge`` (line on an exact channel boundary)    passes
       pixels on a word boundary fall outside
R2-3   Rounding the mean hides a tile-change cost  serious   The fitter grants lines ahead of the first view's   ``workload`` checks the unrounded total         passes
       of up to 27 cycles                                    writes, so a tile change costs no cycle
=====  ==========================================  ========  ==================================================  ==============================================  ========

2. Release 1.1
==============

The plan of release 1.1 (an ECO on the released layout for the window
handshake, timed on the kit's current cell views, with spare cells) was
reviewed against the requirements, the plan and the released project by
working cases through the RTL, the bench, the flow scripts and the sign-off
command's rules. The following table gives each finding, the fix and what
covers it. The status column gives the state in the release run of 1.1
(run 15), which built release 1.0 and the ECO from an empty build folder
and signed off both under the release bars.

=====  ==========================================  ========  ==================================================  ==============================================  ========
ID     Failing case                                Severity  Fix                                                 Covered by                                      Status
=====  ==========================================  ========  ==================================================  ==============================================  ========
RE-1   The early-answer test cannot be a           serious   The bench patch makes the ``tags`` run answer       ``tags`` of the patched bench (13 of 16         passes
       thirteenth run, and the bench cannot read             some requests with the first sample in the cycle    requests answered early); the ECO's
       the filtered window                                   after the handshake; the planted fault is a         ``[[fault]]`` entry (faults check)
                                                             ``[[fault]]`` whose ``fails`` is the bench
RE-2   A ``[frozen]`` except list naming added     serious   ``except`` lists only what the check prints, each   The ECO's ``frozen`` check                      passes
       cells and fill matches no change                      with its reason
RE-3   A new flop on the nearest clock leaf        serious   The flop goes on the nearest ungated leaf with      Sign-off ``electrical`` (fanout), ``equiv``     passes
       breaks the fanout limit, and a tied spare             fewer than eight sinks within 0.05 ns of the mean   and ``gatesim``, and ``check-scan`` on the
       flop fails the scan check                             arrival; no spare flop (specification, 10.3)        ECO's layout (run 15)
RE-4   A registered handshake drops a first        serious   The linearizer checks a sample in the cycle after   ``tags`` of the patched bench; the planted      passes
       sample in the next cycle and the view                 the handshake against the request's own fields      fault fails it and passes the locked bench
       hangs                                                 (specification, 4.4)                                (``make eco-fault-locked``)
RE-5   The release run's record check needs the    serious   The record is renewed with ``--record`` on the      The ECO's rows in runs/signoff.csv (run 14);    passes
       ECO's rows, and two full runs do not fit              working build and committed before one release      the release run of 1.1 (run 15), whose
       one session                                           run from an empty build folder; ``make signoff``    ``record`` checks passed for 1.0 and the ECO
                                                             runs 1.0 and the ECO side by side
=====  ==========================================  ========  ==================================================  ==============================================  ========

3. Release 1.2
==============

The plan of release 1.2 (a metal-only ECO on release 1.1's layout that
makes ``win_valid`` a register output again) was reviewed against the
requirements, the plan and the released project by working back-to-back
requests, an empty window, a request taken in the cycle in which it
rises, ``win_ready`` held high and a core reset mid-request through the
rewired request flop. The following table gives each finding, the fix and
what covers it. The status column gives the state in the release run of
1.2 (run 17), which built releases 1.0, 1.1 and 1.2 from an empty build
folder and signed off all three under the release bars.

=====  ==========================================  ========  ==================================================  ==============================================  ========
ID     Failing case                                Severity  Fix                                                 Covered by                                      Status
=====  ==========================================  ========  ==================================================  ==============================================  ========
RM-1   A 6.3 ns port entry for ``win_valid``       serious   The 6.3 ns is set by a margin SDC in the slow       Sign-off ``slack`` and ``sdc`` of               passes
       binds at every corner, moves the fast                 corner's session only, branching on the corner      ``fanbeam_metal``; ``check-handoff-sdc`` on
       corner's worst setup slack and fails the              that sign-off names; no port entry                  1.2's views
       hand-off SDC check
RM-2   No recorded hash of 1.1's final database,   minor     ``check-metal-start`` holds the rebuilt database    ``check-metal-start`` in ``make signoff``       passes
       so the start check compares a rebuild                 to the sha256 of run 15's own build folder
       with nothing
RM-3   The router moves clock trunks and           minor     Changed nets are routed in a scratch session in     ``check-held-wires`` (every other net, 2,189    passes
       neighbouring wires, which ``clock_tree``              which every other net is special wiring, and        clock nets among them, keeps its pins and
       does not compare                                      spliced back                                        wiring); clock arrivals in the integration
                                                                                                                 notes, section 11
=====  ==========================================  ========  ==================================================  ==============================================  ========

4. Release 2.0
==============

The plan of release 2.0 (a new layout of 1.2's function on new base
layers, with less power and its own outline) was reviewed against the
requirements, the plan and the released project, its RTL, flow, checks
and the sign-off command's rules. The following table gives each finding,
the fix and what covers it. The status column gives the state after 2.0's
first full pass (run 20), which is not signed off.

=====  ==========================================  ========  ==================================================  ==============================================  ========
ID     Failing case                                Severity  Fix                                                 Covered by                                      Status
=====  ==========================================  ========  ==================================================  ==============================================  ========
RP-1   Signing off 2.0 alone breaks the rule       serious   ``make signoff`` builds all four releases, 2.0's    ``make signoff``; ``make final`` on 1.0's        open    
       that ``make signoff`` rebuilds every                  flow beside 1.0's; 2.0's synthesis settings, flow   working build keeps every stage (stamps
       level, and 2.0's flow changes would                   SDC and stage scripts are files of its own (lp/),   unchanged), so run 11's sha256 holds
       change 1.0's rebuild                                  selected by settings whose defaults are 1.0's
RP-2   The 10% target rests on gating and SRAM     serious   1.2's power broken down by unit and class from      Run 18 (breakdown and estimates); run 19        passes  
       enables that 1.0 already has                          sign-off's per-instance table, each measure         (each measure at placement or at the tree)
                                                             estimated from it before the RTL changed
RP-3   Judging every measure at placement          serious   Booth, the adder map, bank accesses and isolation   Run 19                                          passes
       cannot see the clock tree                             at placement; gates and leaf buffers at the tree,
                                                             from the same workload activity
RP-4   A 1.0 ns margin on every ``proj_`` input    serious   No ``proj_`` margin; no port reaches a clock-gate   ``a_pipeline_gate`` and the gates' enables      passes  
       cannot be met with the ports cycle-equal              enable; the tag check and request registers stay    (registers only); port slacks against 1.2's
       to 1.2                                                on the free-running clock                           in run 20
RP-5   With the outline kept, a smaller netlist    serious   2.0's outline derived from its own synthesized      ``check-floorplan`` (2.0's starting             passes
       fails the 52% starting utilization                    netlist at 52% and 1.5:1; pins, straps, macro       utilization) in CI; ``check-outline``
                                                             columns and orientations kept
RP-6   Skipping a zero contribution's bank         serious   Every first-view write kept; the bank measure was   Bench ``edge`` on the trial patch (run 19)      n/a
       access in a tile's first view leaves the              written so, and then dropped, since the
       last tile's sum                                       workload has no empty slot
RP-7   The Kogge-Stone map is one setting for      minor     One adder map for the design, chosen by measured    Run 19 (placement timing of both maps)          passes
       the whole design                                      timing at placement
RP-8   No breakdown of 1.2's power exists to       minor     The breakdown is the first result, in run 18        Run 18                                          passes
       estimate from
=====  ==========================================  ========  ==================================================  ==============================================  ========
