# fanbeam

`fanbeam` is the fan-beam reconstruction and wall-edge block of an inline
X-ray tube-wall gauge SoC. It linearizes 512-channel detector rows, filters
them with a 31-tap ramp filter, backprojects each view into a 64 x 32 pixel
tile with two lanes and four interleaved image banks, and reports the outer
radius and wall thickness of each radial line. It is one flat hardened level
in IHP SG13G2 on a yield-approved cell list, with a 120 MHz core clock, a
75 MHz AHB-Lite fabric clock and seven SRAM macros.

![Placed design, run 2](runs/place.png)

The design is **not signed off**. The trial netlist is placed, the clock tree
is built and the design is routed globally without overflow (run 4), but
setup and hold are not yet met at global route, and detailed routing, GDS and
the complete sign-off run are still open.

## Targets and results

Figures come from commit cd8863d (placement, run 2), from the clock tree
trial of run 3 on an earlier database, and from the bench runs of the last
commit; runs/README.rst names each run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz, slow corner | setup WNS -0.325 ns at placement, ideal clocks | run 2 |
| Fabric clock | 75 MHz | setup slack +4.78 ns at placement, ideal clocks | run 2 |
| Throughput | 1,024 cycles per view per tile at 2 lanes | 1,024, every view, tile changes cost 0 cycles | bench `workload` |
| Pixel update latency | at most 20 cycles | 13 cycles | specification, section 9.3 |
| Size | about 32,000 cells | 79,870 cells without mapper buffers | run 2 |
| Utilization | 52% at start | 51.9% from synthesis | run 2 |
| Outline | 1.5:1 | 2,472.00 x 1,648.08 um die (1.4999) | run 2 |
| Insertion delay, skew | 2.7 ns, 0.6 ns | clk 2.494 ns and 0.260 ns, hclk 0.777 ns and 0.014 ns, placement parasitics | run 3 (trial) |
| Hold buffers | under 8% of cell area | 1.67% | run 3 (trial) |
| Static IR drop | 3% per rail | not measured yet | |
| Cell list | approved cells only | synthesis on the restricted views | run 2 |

The size is about 2.5 times the requirements' figure. The kit has no adder
cells, and the lanes, the filter and the linearizer are built mostly of
multipliers (specification, section 9.1). The design is neither padded nor
cut.

## Closed and open

Closed:
- Specification, interface specification, integration notes and review table
  in doc/.
- Bit-accurate reference model and its cases in tests/cases.
- Full RTL at 2 lanes; the bench's twelve runs pass on it.
- Restricted cell views and the master check; constraints for the `func` and
  `shift` modes.
- Flow through global placement with the floorplan and scan check, and the
  early sign-off run in CI.

Open:
- Mutants pass their bars in CI (runs/mutants.rst lists the three
  survivors); coverage is not yet measured.
- The clock tree loses its balance on global-route parasitics (0.717 ns of
  skew, run 4); setup misses by 0.223 ns at the slow corner and hold by
  0.038 ns at the fast corner after repair. Detailed routing, fill, GDS and
  the complete sign-off run have not run.
- Power grid sizing from measured power, IR drop, and the hand-off views.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Python 3 and
the IHP SG13G2 kit (`$PDK_ROOT`). Scan, floorplan and timing stages run on 6
threads.

The test command is `make ci`. It runs the model self-test, the bench through
`signoff run --only lock,design,bench`, the flow through global placement
with its checks, and `signoff run --early` on the placed database.

| Target | Result |
|---|---|
| `make synth` | ORFS synthesis on the restricted platform, build/flow/1_synth.v |
| `make place` | floorplan, scan, grid and global placement, build/flow/5_place.odb |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make bench` | the bench on the RTL through signoff |
| `make mutants` | signoff's mutant check |
| `make cases` | regenerates tests/cases from the model |

build/ may be a link to a cache folder. Every stage reruns when the content
of its inputs changes.
