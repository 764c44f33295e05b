# fanbeam

`fanbeam` is the fan-beam reconstruction and wall-edge block of an inline
X-ray tube-wall gauge SoC. It linearizes 512-channel detector rows, filters
them with a 31-tap ramp filter, backprojects each view into a 64 x 32 pixel
tile with two lanes and four interleaved image banks, and reports the outer
radius and wall thickness of each radial line. It is one flat hardened level
in IHP SG13G2 on a yield-approved cell list, with a 120 MHz core clock, a
75 MHz AHB-Lite fabric clock and seven SRAM macros.

![Routed design, run 11](runs/final.png)

The RTL is frozen (specification, section 9.5). `make signoff` takes the
design from a clean checkout to GDS, through three ECO rounds on the routed
database, runs the complete sign-off with the project's own checks, and
beside it builds release 1.1's ECO on that database and the metal-only ECOs
of releases 1.2, 1.3, 1.4 and 1.5, each on the release before it, signs each
off and builds and checks the hand-off views of 1.5's layout. From the start it
also builds release 2.0's layout with 2.0's own flow, runs its own checks
and signs it off.

Release 1.5 is a metal-only ECO on release 1.4's layout. A host write to
the channel table is performed only when the linearizer's read request is
clear, so a core reset that reaches the linearizer later than the rest of
the core can no longer put a host write at the linearizer's address.
Run 23 signed it off in the 1.5 branch of a `make signoff` run from a clean
clone on the working build. The out-of-memory killer stopped the run's
other sign-offs, which then passed one or two at a time on the same commit
and build, so every release from 1.0 to 1.5 passes at commit d8b8764, but
no single `make signoff` run has yet passed at every level (section
"Release 1.5" below).

Release 1.4 is a metal-only ECO on release 1.3's layout. Every register
that drives a pin of the channel table loads only from registers without
an asynchronous clear, so a core reset changes the table's pins only at
clock edges. Run 22, on the working build, signed it off (section
"Release 1.4" below).

Release 1.3 is a metal-only ECO on release 1.2's layout. The channel
table's enable registers lose their asynchronous clear, and the shift mode
times `scan_en` to every scan flop and clock gate. Run 21, on the working
build rebuilt on this machine from the committed files, signed it off.

Release 2.0, a new layout of 1.2's function with 15% less power and its
own outline, has its RTL frozen and its first full pass signed off with
misses (run 20): it is not signed off, and the section "Release 2.0"
below gives its state.

Release 1.2 is a metal-only ECO on release 1.1's layout that makes the
window request `win_valid` a register output again. Run 17, on commit
6cae0c8 from an empty build folder, gave **SIGNOFF PASS** under the release
bars, with the lock compared, for releases 1.0, 1.1 and 1.2, and every own
check and hand-off check passed. That run is release 1.2, the last release
made by a release run. Since release 1.3 the shift mode of every release's
sign-off times `scan_en`, so the recorded figures of 1.2 were renewed in
run 22 and those of 1.1 in run 23. Release 1.1, an ECO on release 1.0's layout that
registers the window handshake, signs off on the kit's current cell views
and adds spare cells, is run 15 (commit d1cead4), and release 1.0 is run 11
(commit 609fc6b).

## Targets and results

Figures come from run 23 on commit d8b8764, the 1.5 branch of a
`make signoff` run on the working build, from run 22 on commit ed5cc5c,
the working run of 1.4, from
run 17 on commit 6cae0c8, the release run of 1.2, from
run 15 on commit d1cead4, the release run of 1.1, and for release 1.0 from
run 11 on commit 609fc6b (extracted parasitics, sign-off command and the
project's own checks). Release 1.3's figures (run 21) equal 1.4's but for
the `clk` skew (0.292 ns), and its section gives them. Releases 1.1
to 1.5 are timed on the kit's standard-cell views (revision 0.1.4) at
every corner, and release 1.0 on the flow scripts' platform copy (revision
0.1.3). runs/README.rst names each run.

| Target | Requirement | 1.5, run 23 | 1.4, run 22 | 1.2, run 17 | 1.1, run 15 | 1.0, run 11 | Source |
|---|---|---|---|---|---|---|---|
| Core clock | 120 MHz, slow corner | setup WNS +0.052 ns, no endpoint misses | setup WNS +0.053 ns, no endpoint misses | setup WNS +0.053 ns, no endpoint misses | +0.050 ns | +0.099 ns | sign-off `slack` |
| Fabric clock | 75 MHz | met | met | met | met | met | sign-off `slack` |
| Hold | slow and fast corners | WNS +0.030 ns at the fast corner | WNS +0.030 ns at the fast corner | WNS +0.030 ns at the fast corner | +0.030 ns | +0.041 ns | sign-off `slack` |
| Window request ports | 3.3 ns budgets (1.2's own targets: 1.0 ns at `win_ready` with 4.3 ns, 3.0 ns at `win_valid`) | `win_ready` +1.113 ns with 4.3 ns, `win_valid` +3.151 ns | `win_ready` +1.126 ns with 4.3 ns, `win_valid` +3.151 ns | `win_ready` +1.132 ns with 4.3 ns, `win_valid` +3.151 ns | +1.704 ns, +0.838 ns | +0.099 ns with 3.3 ns, +3.464 ns | sign-off `slack` |
| Throughput | 1,024 cycles per view per tile at 2 lanes | 1,024 | 1,024 | 1,024, every view, tile changes cost 0 cycles | same | same | bench `workload`, sign-off `goals` |
| Pixel update latency | at most 20 cycles | 13 cycles | 13 cycles | 13 cycles on every one of 1,058,816 updates | same | same | `check-latency` |
| Size | about 32,000 cells | as 1.4, no cell added or removed | as 1.3, no cell added or removed | 79,921 logic cells | 79,914 | 79,722 | sign-off `size`, specification, section 9.5 |
| Utilization | 52% at start | 51.96%, 59.78% | 51.96%, 59.78% | 51.96% from synthesis, 59.8% in the final database | same | 51.96%, 59.4% | `check-outline` |
| Outline | 1.5:1, fixed at RTL freeze | same | same | 2,472.00 x 1,648.08 um die (1.4999), 4,074,054 um2 | same | same | `check-outline`, sign-off `goals` and `frozen` |
| Insertion delay, skew | 2.7 ns, 0.6 ns | clk 2.247 ns and 0.293 ns, hclk 0.753 ns and 0.028 ns | clk 2.247 ns and 0.293 ns, hclk 0.753 ns and 0.028 ns | clk 2.246 ns and 0.292 ns, hclk 0.753 ns and 0.028 ns | same | clk 2.254 and 0.299 ns, hclk 0.753 and 0.028 ns | `check-clock-final` |
| Hold buffers | under 8% of cell area | 1.44% | 1.44% | 1.44% | 1.44% | 1.45% | `check-hold-final` |
| Static IR drop | 3% per rail | 0.238% on the worst rail | 0.238% on the worst rail | 0.238% on VDD, 0.2295% on VSS | same | 0.235%, 0.226% | sign-off `ir` |
| Routing layers | signals on Metal1 to Metal5, TopMetal2 empty | 0 shapes on TopMetal2 | 0 shapes on TopMetal2 | 0 shapes on TopMetal2 | same | same | `check-tm2` |
| Cell list | approved cells only | no other master | no other master | no other master in the final netlist or database | same | same | `check-cells` |

The size is about 2.5 times the requirements' figure. The kit has no adder
cells, and the lanes, the filter and the linearizer are built mostly of
multipliers (specification, section 9.1). The design is neither padded nor
cut.

## Release 1.0

Release 1.0 is commit 609fc6b, built by run 11 (`make signoff` from an
empty build folder, with the sign-off command under `--release`), whose
record is runs/run11_release.rst. The following views are delivered, each
with the checks it passed in that run.

| View | Checked by |
|---|---|
| fanbeam.gds | sign-off `drc`, `lvs`, `antenna`; `check-tm2` |
| fanbeam.lef | `check-abstract`: size, every pin's layer and shape, supply straps, obstructions over every shape, TopMetal2 free |
| fanbeam.v | sign-off `equiv`, `gatesim`; `check-cells`, `check-scan`, `check-xstate` |
| fanbeam_<corner>.spef (slow, typical, fast) | sign-off's own extraction |
| fanbeam_func.sdc, fanbeam_shift.sdc | `check-handoff-sdc`: no warning, slack within 2% of the period of sign-off's |
| fanbeam_<corner>.lib and fanbeam_<corner>_min.lib (func: slow, typical, fast) | `check-models`: every port arc against the block's own timing |
| pins.rst, clock_arrivals.txt | `check-pins`; clock means equal sign-off's |
| celllist/ | `check-cells` |

Open in the release:
- The neighbours' owners have not accepted the abstract, the clock
  insertion figures or the port budgets (integration notes, section 9).
- The timing models carry a setup arc from `rst_n` that counts clock
  latency; the chip must bound `rst_n` as an asynchronous input instead.
  No model of the shift mode is delivered (integration notes, section 8).
- The abstract carries no antenna figures, since OpenROAD writes none.
- The models' interpolation between load points was measured at the slow
  corner only, and `check-models` passes OpenSTA's "object 'NULL' not
  found" messages from paths without a clock without counting them.
- Sign-off reads the standard-cell Liberty of the flow scripts' platform
  (revision 0.1.3), and the flow the kit's (revision 0.1.4). With the kit's
  views, setup at the slow corner reads -0.001 ns at `win_ready`, against
  +0.099 ns in sign-off (runs/run10_signoff.rst).
- Three mutants survive the bench (runs/mutants.rst); the mutant check's
  bars are met.
- The four-state check runs on the final netlist, since Icarus cannot read
  the RTL.

## Release 1.1

Release 1.1 is commit d1cead4, built by run 15 (`make signoff
SIGNOFF_FLAGS=--release` from an empty build folder, with the lock
compared), whose record is runs/run15_release.rst. The ECO's figures of
runs/signoff.csv come from run 14 (commit 4e8b2df), whose build and
sign-off run 15 repeated exactly: the same final database byte for byte,
the same slack at every endpoint, and views equal but for their dates.

Release 1.1 keeps release 1.0's RTL, flow scripts and sign-off configuration,
so that `make` rebuilds 1.0's database exactly, and changes it by an ECO
(specification, section 10). Its parts are in eco/:

| File | Role |
|---|---|
| rtl.patch | registered window handshake: the sequencer registers it for the fill, the linearizer for its request registers and checks a first sample in the cycle after the handshake against the request itself |
| bench.patch | the `tags` run answers some requests with the first sample in the cycle after the handshake |
| faults/early_sample_dropped.patch | planted fault, caught by the patched bench and not by the locked one (`make eco-fault-locked`) |
| design.json, window_margin.sdc | the patched sources, and the ECO's 1.0 ns setup margin at `win_ready` |
| netlist_patch.py | copies the changed cones of the patched RTL's synthesis into 1.0's database |
| place_route.tcl, spares.tcl | patch placement, ungated clock leaves and scan for new flops, spare groups, incremental routing |
| timing.tcl, final.tcl | two repair rounds with 1.0's cells held, sizing first on extracted parasitics, and the final layout |

signoff/fanbeam_eco.toml names the kit's standard-cell Liberty at every
corner, a `[frozen]` table against 1.0's database, the planted fault and
goals that hold each domain's mean clock arrival within 0.010 ns of 1.0's.
`make signoff` builds and signs off 1.0 as released and, beside it, the
ECO, its own checks and the hand-off views of its layout; `make ci` also
runs the patched bench and `make eco-fault-locked`.

Run 15's results:
- Release 1.0 rebuilt with run 11's database (same sha256) and gave
  **SIGNOFF PASS** (30 checks passed) under the release bars.
- The ECO gave **SIGNOFF PASS** (32 checks passed; rebuilt and levels not
  applicable) under the release bars, on the kit's views at every corner,
  with `frozen`, the goals, the planted fault and the record passing.
  Setup WNS +0.050 ns at the slow corner, hold WNS +0.030 ns at the fast
  corner.
- `win_ready` keeps +1.704 ns of setup slack at the slow corner with the
  ECO's 4.3 ns input delay, so 2.704 ns beyond the 3.3 ns budget (1.0 on
  the same views: -0.0015 ns). `win_valid` keeps +0.838 ns on its 3.3 ns
  output budget.
- `frozen`: cells_added 1,745, cells_removed 201, cells_resized 17,
  cells_moved 14 and nets_rerouted 1,429. The moved and resized cells are
  input buffers of `proj_channel` and `proj_view` of release 1.0, upsized
  by the timing rounds; each moved one is listed in the frozen table with
  its reason.
- Mean clock arrivals against 1.0's: clk -0.0003, -0.0007 and -0.0006 ns
  and hclk -0.0002, -0.0003 and -0.0002 ns at the slow, typical and fast
  corners (goals at 0.010 ns).
- 285 spare groups (1,140 spare cells and 285 tie cells) on free sites,
  listed in runs/run15_spares.txt; no spare flip-flop (specification,
  section 10.3).
- Every own check passed on both layouts, as did `check-eco-start` and
  `eco-fault-locked`.

The following views of 1.1 are delivered from the ECO's layout, each with
the checks that it passed in run 15.

| View | Checked by |
|---|---|
| fanbeam.gds | sign-off `drc`, `lvs`, `antenna`, `frozen`; `check-tm2` |
| fanbeam.lef | `check-abstract`: size, pins, supply straps, obstructions, TopMetal2 free, each signal pin's antenna figures |
| fanbeam.v | sign-off `equiv`, `gatesim`; `check-cells`, `check-scan`, `check-xstate` |
| fanbeam_<corner>.spef (slow, typical, fast) | sign-off's own extraction |
| fanbeam_func.sdc, fanbeam_shift.sdc | `check-handoff-sdc` |
| fanbeam_<corner>.lib and fanbeam_<corner>_min.lib (func: slow, typical, fast) | `check-models`, at all three corners, with no `rst_n` arc and no unlisted OpenSTA message |
| pins.rst, clock_arrivals.txt | `check-pins`; clock means equal sign-off's |
| celllist/ | `check-cells` |

The integration notes' section 10 gives what the chip must read again
(netlist, SPEF, timing models, GDS) and what stays (outline, pins, supply
straps, clock insertion within 0.001 ns).

Open in release 1.1:
- The neighbours' owners have not accepted the abstract, the clock
  insertion figures or the port budgets (integration notes, section 9).
- No model of the shift mode is delivered (integration notes, section 8).
- Three mutants survive the patched bench, all in the sequencer
  (`slot_issue` and `active_gated` never reset, `any_used_q` stuck at 1);
  the mutant check's bars are met.
- The four-state check runs on the final netlist, since Icarus cannot read
  the RTL.
- Under the release bars sign-off's DRC leaves out the kit's extra rules,
  and it checks no density. Run 14's sign-off ran DRC on the same GDS
  without that note.
- `win_valid` leaves the block 2.5 ns later in the cycle than in 1.0 (slow
  corner) and keeps +0.838 ns on its budget (integration notes, section
  10).

![ECO layout, run 14's build, equal to run 15's](runs/eco_final.png)

## Release 1.2

Release 1.2 is a metal-only ECO on release 1.1's layout that makes
`win_valid` a register output again (specification, section 11). It is
commit 6cae0c8, built by run 17 (`make signoff SIGNOFF_FLAGS=--release`
from an empty build folder, with the lock compared), whose record is
runs/run17_release.rst. Its rows of runs/signoff.csv come from run 16 on
the working build (runs/run16_metal.rst), whose sign-off passed outside the
release bars, DRC with the kit's extra rules included.

Releases 1.0 and 1.1 keep their RTL, flow scripts, patches and sign-off
configurations, so `make` rebuilds both exactly, and a start check holds
1.1's rebuilt final database to the sha256 of run 15's. Release 1.2's parts
are in eco/metal/:

| File | Role |
|---|---|
| rtl.patch | after 1.1's patch: the request flop drives `win_valid` and clears on the handshake itself |
| faults/late_request_clear.patch | planted fault, a request flop that still clears on the registered handshake; the patched bench and the locked bench both catch it |
| design.json, valid_margin.sdc | the patched sources, and the 6.3 ns output delay at `win_valid` in the slow corner's session only |
| rewire.py | connection edits on 1.1's database, every cell found by query, six spare cells from the nearest groups |
| route.py, wires.py | the changed nets routed in a scratch session from the DEF with every other net held as special wiring, and spliced back |
| final.tcl | final database, GDS, netlist and extraction |
| reference.py | equivalence reference: 1.1's synthesis with the sequencer from 1.2's |

signoff/fanbeam_metal.toml reads the kit's standard-cell Liberty at every
corner, keeps 1.1's port entries, adds the margin SDC, and has a `[frozen]`
table against 1.1's database (ports, pins, pin order, outline, base layers,
clock tree, and the layers Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2),
the planted fault and the clock arrival goals of 1.1.

Run 17's results:
- **SIGNOFF PASS** for 1.0, 1.1 and 1.2 under the release bars: 1.0 with
  30 checks passed (frozen, rebuilt, levels and faults not applicable), 1.1
  and 1.2 with 32 each (rebuilt and levels not applicable), the lock
  compared in all three.
- 1.2: setup WNS +0.053 ns at the slow corner, hold WNS +0.030 ns at the
  fast corner; `frozen` with no cell added, removed, resized or moved and
  17 nets rerouted, every net that no edit names keeping its pins and
  wiring (`check-held-wires`, 2,189 clock nets among them).
- `win_valid` keeps +3.151 ns on its 3.3 ns output budget at the slow
  corner (1.1: +0.838 ns, 1.0: +3.464 ns), and `win_ready` +1.132 ns with
  the 4.3 ns input delay, 2.132 ns beyond its budget.
- Masks: Metal1 to Metal5 and Via1 to Via4 change (nine); TopVia1,
  TopMetal1, TopVia2 and TopMetal2 stay.
- Spare cells used: two `sg13g2_inv_2`, two `sg13g2_buf_2`, one
  `sg13g2_nor2_1` and one `sg13g2_mux2_1` of groups 88, 96, 106 and 114.
  Five released cells are freed and stay in place.
- Mean clock arrivals against 1.1's: within 0.00002 ns at every corner in
  both domains; against 1.0's within 0.0007 ns (goals at 0.010 ns).
- Every own check passed on 1.2's layout, as did `check-metal-start`,
  `check-held-wires`, `metal-fault-locked` and every hand-off check;
  "own checks open: none", "failed: none".

Its views are those of 1.1 built again from 1.2's layout, with the same
checks, and timing models of the shift mode at the three corners
(`fanbeam_shift_<corner>.lib` and `_min.lib`), which `check-models`
compares with the block's own shift timing (runs/check_models_shift.rst
shows it failing once on a wrong arc). `check-abstract-change` finds 1.2's
abstract equal to 1.1's line for line. The integration notes' section 11
gives what the chip reads again and what stays. `make handoff-eco` still
builds 1.1's views.

![Release 1.2's changed nets between the request flop (right) and the west edge, run 16](runs/metal_nets.png)

Open in release 1.2:
- The neighbours' owners have not accepted the abstract, the clock
  insertion figures or the port budgets (integration notes, section 9).
- The equivalence reference is not one synthesis of 1.2's RTL: the whole
  synthesis packs the ramp filter's merged memory words into other flops
  than 1.1's did, and `equiv` failed on it with 281 registers. The
  reference keeps 1.1's synthesis of every module but the sequencer, the
  only module that the patch changes. `rtl` proves the layout against
  1.2's RTL itself, but for 39 points of the ramp filter's accumulator
  that rest on 20,000 random cycles.
- The clear term of the request flop is formed from `win_ready` beside the
  flop, not wired from the handshake gate, which left `win_ready` short of
  its margin (specification, section 11.3).
- Three mutants survive the patched bench, all in the sequencer; the
  mutant check's bars are met.
- The four-state check runs on the final netlist, since Icarus cannot read
  the RTL.
- Under the release bars sign-off's DRC leaves out the kit's extra rules;
  run 16 ran them on 1.2's GDS with no violation.

## Release 1.3

Release 1.3 is a metal-only ECO on release 1.2's layout (specification,
section 13). The channel table's enable registers lose their asynchronous
clear, so that a core reset no longer moves `A_MEN`, `A_WEN` or `A_REN`
between clock edges, and the shift mode times `scan_en` to every scan flop
and clock gate. Its figures come from run 21 on the working build
(runs/run21_reset_eco.rst), commit 58ea1ee, which rebuilt releases 1.0,
1.1 and 1.2 on this machine from the committed files (1.0's and 1.1's final
databases equal to runs 11 and 15 by sha256) and then built and signed off
1.3. No release run from an empty build folder has been made for 1.3.

Release 1.3's parts are in eco/reset/. It reuses release 1.2's scratch-session
route (eco/metal/route.py, wires.py), final stage (final.tcl) and reference
script (reference.py).

| File | Role |
|---|---|
| rtl.patch | after 1.2's patch: the three enable registers of the channel table have no reset and load 0 at the first `clk` edge of a core reset |
| bench.patch | the core reset run pulses `rst_n` from a random picosecond of a `clk` cycle in 12 table reads of a run and 16 host table writes, then reads the table back |
| channel_table.sv | model of the channel table's macro that fails a run when an enable changes other than at a rising edge of its clock |
| faults/async_enable_clear.patch | planted fault: the enable registers cleared by `rst_n` again, as in 1.2 |
| design.json | the patched sources |
| rewire.py | connection edits on 1.2's database: each enable register's reset pin to the nearest tie-high cell of the table's address and data registers |

signoff/fanbeam_reset.toml is 1.2's configuration with the channel table's
model, a `[frozen]` table against 1.2's database, the planted fault and
1.2's clock arrival goals. constraints/shift.sdc, which every release's
sign-off reads, holds only `test_mode` by case analysis and times `scan_en`
with the 10 ns tester budget of the scan inputs, counted from the `clk`
registers.

Run 21's results:
- **SIGNOFF PASS fanbeam_reset**: 31 checks passed (rebuilt, levels and
  record not applicable, the last since `--record` wrote 1.3's 14 rows of
  runs/signoff.csv), DRC with the kit's extra rules included and no
  violation, LVS, equivalence with 1.2's reference in which `control_regs`
  comes from the synthesis of 1.3's RTL, gate-level simulation of all
  twelve runs on both netlists with the channel-table model, the planted
  fault and the clock arrival goals. Power 75.274 mW at the workload, as
  1.2.
- Setup WNS +0.053 ns at the slow corner and hold WNS +0.030 ns at the
  fast corner in the functional mode, as in 1.2; in the shift mode +2.996
  ns and +0.030 ns. `frozen` passes with no cell added, removed, resized
  or moved and four nets rerouted; every other net keeps its pins and
  wiring (`check-reset-wires`, 2,189 clock nets among them).
- The channel table's `A_MEN`, `A_WEN` and `A_REN` are driven only by the
  three enable registers, clocked by `clk` and timed by sign-off against
  `A_CLK`: worst setup +6.215 ns (`A_WEN`, slow corner), worst hold +0.137
  ns (`A_REN`, fast corner). Traced through asynchronous clears, 1.2 has
  paths from the core reset to all three pins and 1.3 none.
- The shift mode times 9,504 SCE pins of scan flops and clock gates from
  `scan_en`: worst setup +29.70 ns (slow), worst hold +0.423 ns (fast).
- Masks: Metal1 to Metal5 and Via1 to Via4 change (nine); TopVia1,
  TopMetal1, TopVia2 and TopMetal2 stay. Three connection edits on four
  nets; the reset pins take two tie-high cells 23 to 57 um away.
- Every own check passed on 1.3's layout (clock insertion 2.247 ns and
  skew 0.292 ns on `clk`, 0.753 ns and 0.028 ns on `hclk`, hold cells
  1.44%, 59.78% utilization), as did `check-reset-start` and
  `check-reset-wires`.
- The bench's twelve runs pass on the RTL and both netlists; the new phase
  of the core reset run lands all 12 read resets while `A_MEN` and
  `A_REN` are high and 12 of the 16 write resets in the write's pin cycle
  (counted by a probe inside the design in a scratch copy, not by the
  bench), and the planted fault fails the core reset and reset sweep runs
  (`make reset-fault`). Coverage 99.7% of lines and branches; 29 of 30 and
  17 of 20 mutants caught.

Its views are those of 1.2 written again from 1.3's layout, with the same
checks; in the shift models `scan_en` now has setup and hold arcs. The
integration notes' section 12 gives what the chip reads again and what
stays. `make handoff-metal` still builds 1.2's views, in
build/handoff_metal.

Open in release 1.3:
- No release run from an empty build folder (`make signoff
  SIGNOFF_FLAGS=--release`) has been made for 1.3, and `make signoff` has
  not run with its 1.3 branch; run 21 ran the same stages and checks one by
  one on the working build. Since 1.4, `make signoff` builds no views of
  1.3.
- The new test aims its write resets at the write's pin cycle by the
  bridge's present pipeline depth; the bench cannot see from the ports
  whether a reset hit that cycle (a probe inside the design in a scratch
  copy counted 12 of 16), and the model checks only the three enables, not
  the address, data or mask pins.
- The bench's core reset run fails with another seed
  (`+test=core_reset +seed=2`): its 36-step sweep drops `rst_n` exactly on
  a `clk` edge, and its level check then races the reset. No listed run
  uses that seed, and the new phase avoids the clock edges.
- Since the shift mode times `scan_en`, 1.2's rows of runs/signoff.csv
  were renewed in run 22 and 1.1's in run 23; in both only
  `timed_endpoints` moved, from 43,240 to 52,746.
- The open items of release 1.2 above stand for 1.3 too.

## Release 1.4

Release 1.4 is a metal-only ECO on release 1.3's layout (specification,
section 14). In 1.3 the channel table's pin registers loaded from the
bridge's request, the busy state and the linearizer's read request, which
a core reset clears at any point of the `clk` cycle, so a reset near the
edge at which a host write reached the pin registers could leave the write
enable, address and data registers settled on different sides of it. In
1.4 the bridge's state register resets at the clock edge, the bridge's
request and the linearizer's read request have no reset, the access rules
read busy from a register, and `A_REN` is formed from the other two
enables. Its figures come from run 22 on the working
build (runs/run22_table_eco.rst), commit ed5cc5c, on 1.3's final database
as run 21 built it.

Release 1.4's parts are in eco/table/. It reuses release 1.2's
scratch-session route (eco/metal/route.py, which now empties the wiring of
a net left with one pin), final stage and reference script, and 1.3's
bench and channel-table model. Every earlier release's scripts and patches
stay in use, since each release is built on the one before.

| File | Role |
|---|---|
| rtl.patch | after 1.3's patch: `core_state` with a synchronous reset, `reg_valid` and `chan_rd_en` without reset, `access_busy` for the access rules, `A_REN` from `pin_men` and `pin_wen` |
| faults/async_enable_clear.patch | planted fault: the enable registers cleared by `rst_n` again |
| design.json | the patched sources |
| rewire.py | connection edits on 1.3's database (specification, section 14.3) |

scripts/check_table_inputs.py is the netlist check of the mend: it fails
when a register that drives a pin of the channel table, or a register that
it loads from through logic, has a clear or preset pin that a tie cell
does not hold. `make check-table-inputs` runs it on 1.4's final netlist,
and `make check-table-inputs-start` requires it to fail on 1.3's, which it
does with 29 registers. signoff/fanbeam_table.toml is 1.3's configuration
with a `[frozen]` table against 1.3's database, the new planted fault and
the same clock arrival goals.

Run 22's results:
- **SIGNOFF PASS fanbeam_table**: 31 checks passed (rebuilt, levels and
  record not applicable, the last since `--record` wrote 1.4's 14 rows of
  runs/signoff.csv), DRC with the kit's extra rules
  included and no violation, LVS, equivalence with 1.3's reference in
  which `control_regs`, `reg_bridge` and `linearizer` come from the
  synthesis of 1.4's RTL, gate-level simulation of all twelve runs on both
  netlists with the channel-table model, the planted fault and the clock
  arrival goals. Power 75.276 mW at the workload (1.3:
  75.274 mW), static IR drop 0.238% on the worst rail.
- Setup WNS +0.053 ns at the slow corner and hold WNS +0.030 ns at the
  fast corner in the functional mode, as in 1.3. `win_ready` keeps +1.126
  ns with 4.3 ns and `win_valid` +3.151 ns, as in 1.3. `frozen` passes
  with no cell added, removed, resized or moved; every net but the 40
  edited ones keeps its pins and wiring (`check-table-wires`, the 2,189
  clock nets among them).
- The channel table's enables are timed against `A_CLK` from `pin_men`
  and `pin_wen`: worst setup +5.801 ns (`A_REN`, slow corner), worst hold
  +0.223 ns (`A_WEN`, fast corner). `core_state`'s new synchronous reset
  path from the reset synchronizer keeps +2.301 ns of setup at the slow
  corner.
- `check-table-inputs` passes on 1.4's final netlist (44 pin registers,
  101 registers behind them, none with a clear or preset) and
  `check-table-inputs-start` sees it fail on 1.3's.
- Masks: Metal1 to Metal5 and Via1 to Via4 change (nine); TopVia1,
  TopMetal1, TopVia2 and TopMetal2 stay. 46 connection edits on 40 nets,
  with 12 spare cells of 1.1's groups and six reset pins moved to tie-high
  cells 25 to 134 um away; four cells are freed and stay in place with
  their outputs open.
- Every own check passed on 1.4's layout (clock insertion 2.247 ns and
  skew 0.293 ns on `clk`, 0.753 ns and 0.028 ns on `hclk`, hold cells
  1.44%, 59.78% utilization), as did `check-table-start`.
- The bench's twelve runs pass on the RTL and both netlists, and the
  planted fault fails the core reset and reset sweep runs (`make
  table-fault`). Coverage 99.7% of lines and branches; 29 of 30 and 17 of
  20 mutants caught, with the four sequencer survivors of 1.3.
- In the shift mode setup WNS falls from +2.996 ns to +2.313 ns at the
  slow corner: with `test_mode` the core reset comes straight from `rst_n`,
  whose maximum delay now reaches `core_state`'s D inputs through the
  reset tree and the new gates. Hold in the shift mode is +0.030 ns at the
  fast corner, as in 1.3.

Its views are those of 1.3 written again from 1.4's layout, with the same
checks. The integration notes' section 13 gives what the chip reads again
and what stays.

Open in release 1.4:
- `make signoff` has not passed with its 1.4 branch (in run 23 the
  out-of-memory killer stopped 1.4's sign-off), and no release run from an
  empty build folder has been made for 1.4; run 22 ran the same stages and
  checks one by one on the working build. Since 1.5, `make signoff` builds
  no views of 1.4 (`make handoff-table` does).
- A core reset whose clear reaches the busy register and the linearizer's
  read request at different times can put a host write sent while busy at
  the linearizer's address; release 1.5 mends it.
- The netlist check proves structure, not timing: a register without a
  clear that samples a signal the reset changes near its clock edge (the
  bridge's request, the busy register, the linearizer's read request) can
  still go metastable, and only its own settling within the cycle, which
  no check measures, keeps the registers behind it consistent.
- No simulation with extracted delays sweeps the core reset across the
  clock edge of a table write; the mend rests on the netlist check and on
  the 1.3 bench, whose zero-delay runs cannot show the case.
- The open items of release 1.3 above stand for 1.4 too, but for its
  hazard, which 1.4 mends.

## Release 1.5

Release 1.5 is a metal-only ECO on release 1.4's layout (specification,
section 15). In 1.4 the busy register of the access rules and the
linearizer's read request both sample logic that a core reset clears, and
where the reset reached them at different times they could split one
access: a host write sent while busy, taken at the reset's first `clk`
edge, was written at the linearizer's address with the host's data. In 1.5
the write enable's register also requires the read request to be clear, so
the register that selects the address also decides the write. Its figures
come from run 23 (runs/run23_access_eco.rst), commit d8b8764: the 1.5
branch of a `make signoff` run from a clean clone, on the working build
with 1.4's final database as run 22 built it.

Release 1.5's parts are in eco/access/. It reuses release 1.2's
scratch-session route, final stage and reference script, 1.3's bench and
channel-table model, and 1.4's netlist check.

| File | Role |
|---|---|
| rtl.patch | after 1.4's patch: `pin_wen` loads `table_access && reg_write && !chan_rd_en` |
| faults/async_enable_clear.patch | 1.4's planted fault on 1.5's RTL: the enable registers cleared by `rst_n` again |
| design.json | the patched sources |
| rewire.py | connection edits on 1.4's database (specification, section 15.3) |

The test of the mend is `scripts/split_reset.py` with `tb/split_reset_tb.sv`:
a simulation of a test copy of the RTL in which the linearizer takes the
core reset one `clk` edge late (tests/cases/late_linearizer_reset.patch),
with CHANNEL writes sent while busy and cut by resets at their first edge
during table reads, and the whole table read back after each reset. `make
check-access-split` runs it on 1.5's RTL, and `make
check-access-split-start` requires it to fail on 1.4's, where 10 of 45
resets left the host's data in the linearizer's word. Both run in `make ci`.
The route stage now also routes the scan-enable net of each flop on a
rerouted net again (`--reroute-scan-enable`), and `check-access-wires`
holds every other net's wiring and that net's pins. signoff/fanbeam_access.toml
is 1.4's configuration with a `[frozen]` table against 1.4's database.

Run 23's results:
- **SIGNOFF PASS fanbeam_access** in the 1.5 branch of `make signoff`: 30
  checks passed (lock, rebuilt, levels and record not applicable; lock
  since the clone stood outside the project's folder, and `signoff run
  --only lock` then passed in the project; record since `--record` wrote
  1.5's 14 rows of runs/signoff.csv). DRC with the kit's extra rules
  passed in 2,558 s, and LVS, equivalence with 1.4's reference in which
  `control_regs` comes from the synthesis of 1.5's RTL (9,357 registers
  and 128 outputs proved), gate-level simulation of the twelve runs on
  both netlists with the channel-table model, 1.4's planted fault and the
  clock arrival goals passed. Power 75.277 mW at the workload, static IR
  drop 0.238% on the worst rail.
- Setup WNS +0.052 ns at the slow corner (1.4: +0.053 ns) and hold WNS
  +0.030 ns at the fast corner in the functional mode; `win_valid` keeps
  +3.151 ns on its 3.3 ns budget; the shift mode keeps +2.313 ns of setup.
  OpenSTA with sign-off's extraction gives the write enable's register
  +3.28 ns of setup at the slow corner and +0.50 ns of hold at the fast
  corner (1.4: +3.18 ns and +0.64 ns). `frozen` passes with no cell added,
  removed, resized or moved; every net but the 4 edited ones and one
  scan-enable net routed again keeps its pins and wiring
  (`check-access-wires`, the 2,189 clock nets among them).
- Masks: Metal1 to Metal5 and Via1 to Via4 change, because the old next
  state's route over the channel table on Metal4 and Metal5 was replaced;
  TopVia1, TopMetal1, TopVia2 and TopMetal2 stay. One spare MUX2 of 1.1's
  groups is used and no cell is freed.
- Every own check passed on 1.5's layout (clock insertion 2.247 ns and
  skew 0.293 ns on `clk`, 0.753 ns and 0.028 ns on `hclk`, hold cells
  1.44%, 59.78% utilization, 13-cycle latency), as did
  `check-access-start`, `check-access-inputs` (44 pin registers, 101
  behind them), `check-access-split` and `check-access-split-start`.
- The bench's twelve runs pass on the RTL and both netlists, and 1.4's
  planted fault fails the core reset run (`make access-fault`). Coverage
  passes; 29 of 30 and 18 of 20 mutants are caught, and the three that
  survive are in the sequencer (`slot_issue` and `active_gated` never
  reset, `any_used_q` stuck at 1), as listed for 1.3 and 1.4.
- Its views are those of 1.4 written again from 1.5's layout, and every
  view check passed in the run: `check-abstract`, `check-pins`,
  `check-models` (func and shift models at three corners),
  `check-handoff-sdc`, `timing-tables` and `check-abstract-change`
  against 1.4's layout. `win_ready` keeps +1.113 ns with 4.3 ns
  (1.4: +1.126 ns, `scripts/port_slacks.py`). The integration notes'
  section 14 gives what the chip reads again and what stays.

Open in release 1.5:
- No `make signoff` run has passed with every branch. Run 23's run
  passed the 1.5 branch, but the out-of-memory killer stopped the
  sign-offs of 1.0, 1.2, 1.3 and 1.4 and 2.0's flow when three sign-offs
  ran side by side (each peaks near 20 GB with its DRC decks), and 1.1's
  sign-off was stopped to keep memory for 1.5's. After the run, on the
  same commit and build, 1.1's sign-off with `--record` passed but for
  the pending row that it made stale, and those of 1.0 (29 passed), 1.2,
  1.3 and 1.4 (31 passed each) gave SIGNOFF PASS with their figures within
  the record's 2%. 2.0 was not built. No release run from an empty build
  folder has been made for 1.5.
- The test models one skew, the linearizer's reset one `clk` edge late on
  assertion; other late branches, a skewed release and metastability are
  not simulated, and no gate-level run with extracted delays sweeps the
  reset. The harness places its resets by reading internal names, and a
  mend that refused the write before the take would leave it with no
  targeted reset, which fails it.
- 2.0's layout (run 20) predates the mends of 1.3, 1.4 and 1.5, which its
  RTL patch chain now carries.
- The open items of release 1.4 stand for 1.5 too, but for the split
  access, which 1.5 mends.

## Release 2.0

Release 2.0 is a new layout of release 1.2's function, for the chip's next
base-layer revision, with less power and its own outline (specification,
section 12). This section gives its state after run 20 on commit c0466ec: its RTL is
frozen and its first full pass (run 20, on the working build) has run
`signoff run signoff/fanbeam_lp.toml` in both modes at every corner. It is
not signed off. Closure, its views and its release follow.

Releases 1.0, 1.1 and 1.2 keep their RTL, flow scripts, patches and
sign-off configurations, and `make final` on the working build keeps every
stage of 1.0, so run 11's and run 15's sha256 still hold (`check-eco-start`,
`check-metal-start`). Release 2.0's parts are in lp/:

| File | Role |
|---|---|
| rtl.patch | after 1.1's and 1.2's patches: clock gates on the linearizer (one) and the sequencer (three), and Kogge-Stone prefix adders where the Brent-Kung map is too slow |
| faults/clock_gate_early_close.patch | planted fault, the per-view gate of the sequencer closing one cycle early; the patched bench and the locked bench both catch it |
| design.json, config.mk | the patched sources; synthesis with Yosys's Brent-Kung adder map and without Booth encoding |
| margins.sdc | the flow's margins at the window ports (4.3 ns at `win_ready`, 6.3 ns at `win_valid`) |
| pdn.tcl | 1.0's grid, and the 45 registers wired straight to west-edge ports fixed beside their pins |
| cts.tcl | 1.0's tree builder with `sg13g2_buf_4` leaves, and the rebuffer chains of its repair removed |
| balance.tcl | 1.0's clock balance, and release 1.1's 285 spare groups placed before global routing |
| grt.tcl | 1.0's global-route stage with a full reroute after repair |

signoff/fanbeam_lp.toml includes 2.0's locked limits, reads the kit's
standard-cell views at every corner, keeps 1.1's `win_ready` entry and
1.2's margin SDC for `win_valid`, takes its supply feed points from 2.0's
grid (scripts/power_sources.py), and adds the planted fault and the power
goal (`power_mw` at most 67.7).

The measures were judged at placement and at the tree (run 19) against
release 1.2's power broken down by unit and class (run 18, 75.274 mW):

| Measure | Judged at | Gain | Kept |
|---|---|---|---|
| Clock gates, linearizer and sequencer | tree | 7.89 mW | yes |
| `sg13g2_buf_4` clock leaves | tree | 3.34 mW | yes |
| Brent-Kung map with prefix adders in the RTL | placement | 0.41 mW | yes |
| Booth multipliers | placement | -0.16 mW | no |
| Bank accesses of empty slots, operand isolation | placement | -1.26 mW (no empty slot in the workload) | no |
| Sizing after closure | sign-off | not yet run | open |

![Release 2.0's routed layout, run 20 (the final stage's picture, reduced with ImageMagick)](runs/lp_final.png)

Run 20's results (first full pass, commit c0466ec, working build):

| Figure | Requirement | 2.0, run 20 | 1.2, run 17 |
|---|---|---|---|
| Power at the workload | at most 67.7 mW (2.0's goal) | 63.874 mW | 75.274 mW |
| Core clock | 120 MHz, slow corner | setup WNS -2.465 ns, 6 endpoints miss (open) | +0.053 ns |
| Hold | slow and fast corners | WNS +0.032 ns at the fast corner | +0.030 ns |
| Typical and fast setup | | +1.557 ns, +2.297 ns | +1.573 ns, +2.307 ns |
| Shift mode | 20 MHz | setup +2.328 ns, hold +0.032 ns | +2.996 ns, +0.030 ns |
| Window request ports | 1.0 ns at `win_ready` with 4.3 ns, 3.0 ns at `win_valid` | `win_ready` +2.098 ns, `win_valid` +3.640 ns | +1.132 ns, +3.151 ns |
| Throughput | 1,024 cycles per view | 1,024 | 1,024 |
| Pixel update latency | at most 20 cycles | 13 cycles | 13 cycles |
| Size | 64,000 planned, bar 96,000 | 78,446 logic cells from synthesis | 79,705 (1.2's RTL and synthesis) |
| Utilization | 52% at start | 51.99% from synthesis, 59.84% final | 51.96%, 59.8% |
| Outline | 1.5:1, fixed at RTL freeze | 2,466.24 x 1,644.30 um (1.49987), 4,055,238 um2 | 2,472.00 x 1,648.08 um |
| Insertion delay, skew | 2.7 ns, 0.6 ns | clk 2.545 ns and 0.435 ns, hclk 0.747 ns and 0.025 ns | clk 2.246 and 0.292 ns |
| Clock slew | 150 ps | 173.96 ps at the typical corner on 24 clock pins (open) | met |
| Hold buffers | under 8% of cell area | 1.32% | 1.44% |
| Routing layers, cell list | Metal1 to Metal5, TopMetal2 empty; approved cells | met (`check-tm2`, `check-cells`) | met |

2.0 takes 11.4 mW less than 1.2 (15.1%): the clock tree 5.62 mW less
(the gated units' leaves and the `sg13g2_buf_4` leaves), the registers
5.65 mW less (the sequencer from 6.68 to 0.80 mW and the linearizer from
6.21 to 2.85 mW with their trees), combinational cells 0.21 mW less, and
the SRAMs the same. runs/run20_lp_first_pass.rst gives the breakdown, the
flow's stages and each port's slack against 1.2's. The flow needed three
stage scripts of its own on the way (the tree's rebuffer chains, a full
reroute after global-route repair, the spare ties in the ECO rounds), and
its ECO rounds did not converge: their repair strung rebuffer chains again,
which leaves the -2.465 ns. lp/eco.tcl now repairs without buffering,
which read -0.446 ns in the final stage of a trial on run 20's routed
database; that change has not been signed off.

Open in release 2.0:
- Run 20's verdict is SIGNOFF FAIL, with 27 checks passed (DRC with the
  kit's extra rules among them) and `slack`, `clocks`, `rtl` and `record`
  failed, each listed in signoff/pending: setup at the slow corner
  (-2.465 ns, 6 endpoints), the clock slew at the typical corner (24 pins
  at up to 173.96 ps), and no rows of `fanbeam_lp` in runs/signoff.csv.
- `rtl` fails on the filter's coefficient select and accumulator (52
  registers); `equiv` and `gatesim` pass, and the cause is not yet shown.
- 2.0's die-area goal is not yet in its locked limits (2,466.24 x 1,644.30
  um, 4,055,238 um2, frozen at its RTL freeze).
- Views of 2.0, their checks and the integration notes' changes for 2.0
  are not built yet; `make signoff` builds 1.5's views, and `make
  handoff-metal`, `make handoff-reset` and `make handoff-table` build
  1.2's, 1.3's and 1.4's alone.
- `make signoff` has not passed with every release; its 2.0 branch ran
  stage by stage on the working build in run 20, and in run 23 the
  out-of-memory killer stopped 2.0's flow in global route.
- Sizing after closure (measure 6) is not tried.
- 2.0's RTL carries release 1.3's, 1.4's and 1.5's patches (the channel
  table's access path without asynchronous clear, and the host write
  gated by the read request) and its bench 1.3's bench patch and
  channel-table model, with which `make lp-bench` passed with coverage
  and mutants in CI at commit d8b8764. Run 20's layout and figures predate
  the three patches; 2.0's next full pass takes them.
- The linearizer's gate closing one cycle early is caught by its assertion
  in every bench run, but by the benches' own checks only in the `edge`
  run; the planted fault (the per-view gate) fails every run of both
  benches.
- Two mutants survive in the sequencer: `slot_issue` never reset (as in
  1.2) and `running` stuck at 1 in the fold test, which cannot show, since
  the step counter holds a fold step only while running.

## Closed and open

Closed:
- Specification, interface specification, integration notes and review table
  in doc/; RTL freeze with the measured figures.
- Bit-accurate reference model and its cases in tests/cases.
- Full RTL at 2 lanes; the bench's twelve runs pass on it, on the
  synthesized and the final netlist, with 99% of lines and branches covered.
- Restricted cell views and the master check; constraints for the `func` and
  `shift` modes.
- Flow to GDS: scan (8 chains of 1,168 and 1,169 flops), clock trees built by
  the project's script, global and detailed routing without violations,
  antennas repaired, three ECO rounds on the extracted route, fill, GDS with
  TopMetal2 empty.
- Power grid derived from the measured workload current (specification,
  section 7.4).
- The project's own checks on the final layout, each seen to fail once
  (runs/README.rst lists their records), all passing in runs 10 and 11.
- Closure from an empty build folder at one commit: SIGNOFF PASS in run 10
  (commit 55e6a24) and in run 11 (commit 609fc6b, release bars), with
  setup, hold, slew, capacitance, fanout, clock, antenna, IR drop, DRC and
  LVS met.
- Hand-off views and their checks, and the integration notes.
- Release 1.1: the window-handshake ECO on release 1.0's layout, on the
  kit's views at every corner, with spare cells, the hand-off views' open
  items of 1.0 closed (antenna figures, no `rst_n` arc, strict model
  messages, interpolation at all three corners, changes from 1.0), and
  SIGNOFF PASS for 1.0 and the ECO under the release bars in run 15
  (commit d1cead4).

- Release 1.2: the metal-only ECO on release 1.1's layout that makes
  `win_valid` a register output again, with six spare cells and no cell
  added, removed, resized or moved, every unchanged net's wiring held,
  1.0 ns at `win_ready` and 3.0 ns at `win_valid` met, timing models of the
  shift mode, and SIGNOFF PASS for 1.0, 1.1 and 1.2 under the release bars in run 17 (commit 6cae0c8).

- Release 2.0, in part: 1.2's power broken down by unit and class (run
  18), each measure judged at placement or at the tree (run 19), the RTL
  frozen with its outline (2,466.24 x 1,644.30 um at 51.99%), the planted
  fault caught by both benches, 2.0's flow in make signoff and make ci,
  and a first full pass to sign-off at 63.874 mW against the 67.7 mW
  goal, with every own check passing (run 20).

- Release 1.3: the metal-only ECO on release 1.2's layout that takes the
  asynchronous clear off the channel table's enable registers, with a bench
  test of random-phase core resets in table reads and writes and a
  channel-table model that fails a run on an enable change between clock
  edges; `scan_en` timed in the shift mode; three connection edits on four
  nets, every other net's wiring held; SIGNOFF PASS on the working build
  in run 21 (commit 58ea1ee), with its own checks, views and view checks.
- Interface specification: wait states, core reset release and minimum
  length, and register and handshake behaviour stated from the design,
  and the register wait states after one idle bus cycle.
- Release 1.4: the metal-only ECO on release 1.3's layout that removes
  every asynchronous clear from the channel table's access path, so that a
  core reset can no longer split a table write (1.3's open hazard), with a
  netlist check that fails on 1.3's netlist and passes on 1.4's; 46
  connection edits on 40 nets with 12 spare cells, every other net's wiring
  held; SIGNOFF PASS on the working build in run 22, with its own checks,
  views and view checks.
- Release 1.5: the metal-only ECO on release 1.4's layout that performs a
  host write to the channel table only while the linearizer's read
  request is clear, so that a core reset reaching the two registers at
  different times cannot put the write at the linearizer's address (1.4's
  remaining hazard), with a simulation of a late linearizer reset that
  fails on 1.4's RTL and passes on 1.5's; 4 connection edits on 4 nets
  with one spare MUX2, every other net's wiring held but one scan-enable
  net's; SIGNOFF PASS in the 1.5 branch of a `make signoff` run (run 23),
  with its own checks, views and view checks.

Open: the items listed under releases 1.2, 1.3, 1.4, 1.5 and 2.0, which
include those of releases 1.0 and 1.1 that 1.2 does not close. No `make
signoff` run has passed at every level.

## Hand-off

`make handoff` writes the GDS, the LEF abstract, the netlist, sign-off's
SPEF of each corner, one stand-alone SDC for each mode, Liberty timing
models of the func and shift modes at the slow, typical and fast corners (a
maximum and a minimum model each), the pin table and the cell-list scripts
under build/handoff/, after the sign-off run. `make signoff` then checks the
abstract against the layout (`check-abstract`), the pin table of the
integration notes against the abstract (`check-pins`), the models against
the block's own timing (`check-models`) and the SDCs against sign-off's
slack (`check-handoff-sdc`). doc/integration.rst holds the integration
notes. The following table gives the mean clock arrival at the registers of
each domain, from run 17's sign-off of release 1.2, for balancing with the
neighbours' trees (integration notes, section 4). Release 1.1's lie within
0.00002 ns of them, release 1.0's within 0.001 ns, and those of release
1.3 (run 21), 1.4 (run 22) and 1.5 (run 23) within 0.001 ns. `make
signoff` writes the views from release 1.5's layout.

| Corner | `clk` (ns) | `hclk` (ns) |
|---|---|---|
| slow_1p08V_125C | 1.985 | 0.695 |
| typ_1p20V_25C | 1.237 | 0.437 |
| fast_1p32V_m40C | 0.810 | 0.294 |

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 and the IHP
SG13G2 kit (`$PDK_ROOT`). Flow stages run on 6 threads, and detailed
routing and the ECO rounds on 10 (2.0's on 8).

The test command is `make ci`. It runs the model self-test, the bench,
coverage and mutants through `signoff run --only`, the latency run, the
ECO's patched bench (`make eco-bench`), the planted fault against the
locked bench (`make eco-fault-locked`), the same two for the metal ECO
(`make metal-bench`, `make metal-fault-locked`), release 1.3's bench and
its planted fault (`make reset-bench`, `make reset-fault`), the same two for
release 1.4 (`make table-bench`, `make table-fault`) and 1.5 (`make
access-bench`, `make access-fault`), 1.5's split-reset test on 1.5's RTL
and its failure on 1.4's (`make check-access-split`, `make
check-access-split-start`), release 2.0's bench with
coverage and mutants, the locked bench on 2.0's RTL and its planted fault
against it (`make lp-bench`, `make lp-fault-locked`), the flow through
global placement with the floorplan check and `signoff run --early` on the
placed database, and the same for 2.0's flow (`make lp-early`). `.ci/run`
passed on a clean clone with an empty HOME at commit d8b8764 in 40
minutes, with a sign-off run beside it, and at commit ed5cc5c in 58
minutes.

| Target | Result |
|---|---|
| `make synth` | ORFS synthesis on the restricted platform, build/flow/1_synth.v |
| `make place` | floorplan, scan, grid and global placement, build/flow/5_place.odb |
| `make cts` | clock trees, post-tree repair and hold cells |
| `make grt` | clock balance on a first route, global route, repair, antennas |
| `make route` | fill and detailed route |
| `make eco` | three rounds of extraction, repair and routing of the changed nets |
| `make final` | final database, netlist, SPEF and GDS |
| `make eco-final` | release 1.1's ECO on the final database: patched synthesis, netlist patch, routing, repair rounds, final layout in build/eco/flow |
| `make metal-final` | release 1.2's metal ECO on 1.1's final database: patched synthesis, connection edits, scratch-session route and splice, final layout in build/metal/flow, equivalence reference |
| `make signoff` | release 1.0's flow, own checks and `signoff run`; beside them 1.1's ECO, its own checks and `signoff run`; once 1.1 is built, 1.2's metal ECO, its own checks and `signoff run`, and in the same way 1.3's, 1.4's and 1.5's, with 1.5's hand-off views and their checks; and from the start, beside 1.0's flow, release 2.0's flow, its own checks, its planted fault against the locked bench and `signoff run`; the sign-off runs wait for one of `SIGNOFF_SLOTS` (two); logs in build/signoff_branches |
| `make eco-fault-locked` | the ECO's faults check on a copy with the locked bench, which must miss the planted fault |
| `make metal-fault-locked` | the metal ECO's faults check on a copy with the locked bench; prints whether it catches the planted fault |
| `make reset-final` | release 1.3's metal ECO on 1.2's final database: patched synthesis, connection edits, scratch-session route and splice, final layout in build/reset/flow, equivalence reference |
| `make reset-bench`, `make reset-fault` | release 1.3's patched RTL and bench through signoff, and its planted fault against that bench |
| `make table-final` | release 1.4's metal ECO on 1.3's final database: patched synthesis, connection edits, scratch-session route and splice, final layout in build/table/flow, equivalence reference |
| `make table-bench`, `make table-fault` | release 1.4's patched RTL with 1.3's bench through signoff, and its planted fault against that bench |
| `make check-table-inputs`, `make check-table-inputs-start` | the channel table's pin registers against asynchronous clears on 1.4's final netlist, and the same check failing on 1.3's |
| `make access-final` | release 1.5's metal ECO on 1.4's final database: patched synthesis, connection edits, scratch-session route and splice, final layout in build/access/flow, equivalence reference |
| `make access-bench`, `make access-fault` | release 1.5's patched RTL with 1.3's bench through signoff, and 1.4's planted fault against that bench |
| `make check-access-split`, `make check-access-split-start` | the channel table through a late linearizer reset on 1.5's RTL, and the same run failing on 1.4's |
| `make check-access-inputs` | 1.4's netlist check on 1.5's final netlist |
| `make check-eco-start`, `make check-metal-start`, `make check-reset-start`, `make check-table-start`, `make check-access-start` | release 1.0's, 1.1's, 1.2's, 1.3's and 1.4's rebuilt final.odb against the sha256 of run 11's, run 15's, run 21's, run 21's and run 22's |
| `make check-held-wires`, `make check-reset-wires`, `make check-table-wires`, `make check-access-wires` | every net of 1.2 (1.3, 1.4, 1.5) that no edit names against 1.1's (1.2's, 1.3's, 1.4's) pins and wiring; for 1.5, the scan-enable nets that its route stage routed again keep their pins |
| `make handoff` | after a sign-off run: LEF abstract, Liberty models of both modes, netlist, SPEF, GDS, SDCs, pin table |
| `make handoff-eco` | release 1.1's views from its layout, in build/handoff_eco |
| `make lp-src`, `make lp-bench` | release 2.0's patched sources; its bench, coverage and mutants through signoff |
| `make lp-bench-locked`, `make lp-fault-locked` | the locked bench on 2.0's RTL, and the planted fault against it; prints whether it catches the fault |
| `make lp-place`, `make lp-early` | 2.0's flow through placement with the floorplan check, and `signoff run --early` on it |
| `make lp-final` | 2.0's flow to its final layout in build/lp/flow |
| `make handoff-metal`, `make handoff-reset`, `make handoff-table` | release 1.2's (1.3's, 1.4's) views from its layout, in build/handoff_metal (build/handoff_reset, build/handoff_table) |
| `make check-latency` | pixel update latency of the RTL against 20 cycles |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make bench`, `make coverage`, `make mutants` | the bench checks through signoff |
| `make cases` | regenerates tests/cases from the model |

build/ may be a link to a cache folder. Every stage reruns when the content
of its inputs changes, and the stages repeat exactly at the pinned thread
counts. From an empty build folder, `make signoff` took 3 h 10 min in run
17, with a CI run beside it for part of that time: 1.0's flow 87 minutes,
then 1.0's checks and sign-off beside 1.1's build (43 minutes), then 1.1's
checks and sign-off beside 1.2's build (6 minutes), checks (4 minutes),
sign-off (20 minutes) and views with their checks (30 minutes). In run 21, on a new machine, `make metal-final` rebuilt releases 1.0, 1.1
and 1.2 from an empty build folder in 3 h 33 min, with CI runs and
sign-offs beside it for part of that time, and release 1.3's stages then
took 18 minutes, a first route that left three violations and a second
run of 1.2's route stage included. In run 22 each trial of release 1.4's
stages took about 8 minutes (connection edits 13 s, route 2.5 minutes,
final stage 4 minutes), and its sign-off 75 minutes, 53 of them in DRC.
In run 23, `make signoff` on the working build, with every stage of 1.0
to 1.5 kept, took 2 h 0 min: 1.5's own checks 6 minutes, a wait of 36
minutes for a sign-off slot, 1.5's sign-off 44 minutes, and 1.5's views
and their checks 33 minutes. A sign-off peaks near 20 GB with its DRC decks, so on this
48 GB machine three side by side ran out of memory and two leave little
room; the recipe's two slots are that limit.
