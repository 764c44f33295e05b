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
builds and checks the hand-off views. Run 11, on commit 609fc6b from an
empty build folder, gave **SIGNOFF PASS** under the release bars in both
modes at every corner, and every own check and hand-off check passed, so
nothing stands in signoff/pending. That run is release 1.0.

Release 1.1, an ECO on release 1.0's layout that registers the window
handshake, signs off on the kit's current cell views and adds spare cells,
is in progress: its sign-off on the working build folder is recorded (run
14), and its release run from an empty build folder is still to be made
(see "Release 1.1" below). The figures below are release 1.0's.

## Targets and results

Figures come from run 11 on commit 609fc6b (extracted parasitics, sign-off
command and the project's own checks). Run 10 on commit 55e6a24, also from
an empty build folder, gave the same database and figures. runs/README.rst
names each run.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 120 MHz, slow corner | setup WNS +0.099 ns, no endpoint misses | run 11, sign-off `slack` |
| Fabric clock | 75 MHz | met | run 11, sign-off `slack` |
| Hold | slow and fast corners | WNS +0.041 ns at the fast corner | run 11, sign-off `slack` |
| Throughput | 1,024 cycles per view per tile at 2 lanes | 1,024, every view, tile changes cost 0 cycles | run 11, bench `workload`, sign-off `goals` |
| Pixel update latency | at most 20 cycles | 13 cycles on every one of 1,058,816 updates | run 11, `check-latency` |
| Size | about 32,000 cells | 79,870 cells without mapper buffers | specification, section 9.5 |
| Utilization | 52% at start | 51.9% from synthesis, 59.4% in the final database | run 11, `check-outline` |
| Outline | 1.5:1, fixed at RTL freeze | 2,472.00 x 1,648.08 um die (1.4999), 4,074,054 um2 | run 11, `check-outline`, sign-off `goals` |
| Insertion delay, skew | 2.7 ns, 0.6 ns | clk 2.254 ns and 0.299 ns, hclk 0.753 ns and 0.028 ns | run 11, `check-clock-final` |
| Hold buffers | under 8% of cell area | 1.45% | run 11, `check-hold-final` |
| Static IR drop | 3% per rail | 0.235% on VDD, 0.226% on VSS | run 11, sign-off `ir` |
| Routing layers | signals on Metal1 to Metal5, TopMetal2 empty | 0 shapes on TopMetal2 | run 11, `check-tm2` |
| Cell list | approved cells only | no other master in the final netlist or database | run 11, `check-cells` |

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

## Release 1.1 (in progress)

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

State on the working build folder (run 14, runs/run14_eco_record.rst; the
stage scripts and the configuration are those of commit 4e8b2df, which
added the ECO's rows to runs/signoff.csv):
- The ECO's sign-off with `--record` gave **SIGNOFF PASS** (31 checks passed;
  rebuilt, levels and record not applicable). Setup WNS +0.050 ns at the
  slow corner, hold WNS +0.030 ns at the fast corner; `win_ready` keeps
  +1.704 ns of setup slack with the ECO's 4.3 ns input delay, 2.704 ns
  against the 3.3 ns budget. runs/signoff.csv holds the ECO's rows of
  that run, and signoff/pending is empty.
- `frozen` passed with cells_added 1,745, cells_removed 201, cells_resized
  17, cells_moved 14 and nets_rerouted 1,429. The moved and resized cells
  are input buffers of `proj_channel` and `proj_view` of release 1.0,
  upsized by the timing rounds; each moved one is listed in the frozen
  table with its reason.
- Mean clock arrivals against 1.0's: clk -0.0003, -0.0007 and -0.0006 ns
  and hclk -0.0002, -0.0003 and -0.0002 ns at the slow, typical and fast
  corners (goals pass at 0.010 ns).
- The project's own checks on the ECO's layout passed (clock, hold area,
  outline, cells, TopMetal2, scan, four-state, latency), as did
  `check-eco-start` and `eco-fault-locked`.
- Hand-off views of the ECO's layout, written after that sign-off:
  `check-abstract` (antenna figures of every signal pin), `check-pins`,
  `check-models` (all three corners), `check-handoff-sdc` and
  `timing-tables` passed. They ran through `make signoff` with a stand-in
  for the two `signoff run` commands, which also tried the target's two
  branches. The integration notes' section 10 gives the changes from 1.0:
  outline, pins, supply straps and clock insertion stay (means within
  0.001 ns); the netlist, SPEF, models and GDS change (`win_ready` setup
  -2.70 ns and `win_valid` clock-to-output +2.50 ns at the slow corner).
- 1.0's database on the kit's views (run 12): -0.0015 ns at `win_ready`
  against the 3.3 ns budget; the ECO's starting point.

Open in release 1.1: the release run (`make signoff
SIGNOFF_FLAGS=--release` from an empty build folder, with the lock
compared), which gives the release commit and the figures of the targets
table for 1.1. The targets table below still gives release 1.0's figures.

![ECO layout, run 14](runs/eco_final.png)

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

Open: the items listed under release 1.0, and release 1.1 as listed above.

## Hand-off

`make handoff` writes the GDS, the LEF abstract, the netlist, sign-off's
SPEF of each corner, one stand-alone SDC for each mode, Liberty timing
models of the func mode at the slow, typical and fast corners (a maximum
and a minimum model each), the pin table and the cell-list scripts under
build/handoff/, after the sign-off run. `make signoff` then checks the
abstract against the layout (`check-abstract`), the pin table of the
integration notes against the abstract (`check-pins`), the models against
the block's own timing (`check-models`) and the SDCs against sign-off's
slack (`check-handoff-sdc`). doc/integration.rst holds the integration
notes. The following table gives the mean clock arrival at the registers of
each domain, from run 11's sign-off, for balancing with the neighbours'
trees (integration notes, section 4).

| Corner | `clk` (ns) | `hclk` (ns) |
|---|---|---|
| slow_1p08V_125C | 1.985 | 0.695 |
| typ_1p20V_25C | 1.238 | 0.437 |
| fast_1p32V_m40C | 0.811 | 0.294 |

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 and the IHP
SG13G2 kit (`$PDK_ROOT`). Flow stages run on 6 threads, and detailed
routing and the ECO rounds on 10.

The test command is `make ci`. It runs the model self-test, the bench,
coverage and mutants through `signoff run --only`, the latency run, the
ECO's patched bench (`make eco-bench`), the planted fault against the
locked bench (`make eco-fault-locked`), the flow
through global placement with the floorplan check, and `signoff run
--early` on the placed database.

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
| `make signoff` | release 1.0's flow, own checks and `signoff run`, and beside them the ECO, its own checks, `signoff run`, hand-off views and their checks; logs in build/signoff_branches |
| `make eco-fault-locked` | the ECO's faults check on a copy with the locked bench, which must miss the planted fault |
| `make check-eco-start` | release 1.0's rebuilt final.odb against run 11's sha256 |
| `make handoff` | after a sign-off run: LEF abstract, Liberty models, netlist, SPEF, GDS, SDCs, pin table |
| `make check-latency` | pixel update latency of the RTL against 20 cycles |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make bench`, `make coverage`, `make mutants` | the bench checks through signoff |
| `make cases` | regenerates tests/cases from the model |

build/ may be a link to a cache folder. Every stage reruns when the content
of its inputs changes, and the stages repeat exactly at the pinned thread
counts. From an empty build folder, `make signoff` without the hand-off views
took 2 h 13 min in run 10, with a second run sharing the machine; the views
and their checks add about 20 minutes.
