# Drafthorse-MSDD

Drafthorse-MSDD is the multiple-symbol differential GMSK detector of a
satellite AIS receiver, built in IHP SG13G2 at 153.6 MHz. It queues candidate
bursts of 256 complex samples in eight SRAMs and sends each one to one of four
hardened detector instances. An instance derotates the burst across 32 Doppler
hypotheses, runs an 8-state noncoherent trellis with a decision-feedback phase
reference for each, reruns the winner while writing survivors to an SRAM,
traces back and sends a header and 256 decided bits east. The block has full
scan and a March C- memory BIST over all 20 SRAMs.

![Routed top level](doc/images/msdd_top_route.png)

The top level as routed (3.47 x 1.70 mm): the queue SRAMs in facing pairs at
the west end, the four `msdd_detector` instances in a row, the sample and
result buses in the south strip, configuration and test in the north strip.

## Status

**Signed off at both levels.** The sign-off command's whole run of the
detector at commit `515509f` and of the top at commit `39b350e` both end in
SIGNOFF PASS, in the `func`, `bist` and `shift` modes at the slow, typical
and fast corners, with nothing in `signoff/pending`. The layouts are those
that the flow builds from these commits; the detector's has not changed since
`a8f57b0`, and the top was laid out again at `39b350e` with a larger setup
margin (`runs/signoff_top_margin.rst`). Whole runs of both levels at
`39edc21`, the commit that recorded these figures, end in SIGNOFF PASS too,
with `record` comparing every figure. The earlier runs are described in
`runs/signoff_second_whole.rst` and `runs/signoff_first_whole.rst`. `.ci/run`
passed in a fresh clone of `4f06699` with an empty HOME in 29 minutes at its
default 8 threads (`checks/ci.rst`).

RTL freeze is declared at `0a8902f`, the last RTL change, with the die
outline of both levels (detector 668.64 x 1421.28 um, top 3472.32 x
1701.00 um): see the section "RTL freeze" in `doc/specification.rst`.

Closed: the specification, reference model, RTL at full size (`ENGINES` = 1,
see `runs/synthesis_sizing.rst`), the self-checking testbench (ten runs, all
passing), constraints for `func`, `bist` and `shift` at both levels, the flow
through synthesis, scan, floorplan, grid, placement, clock tree, routing, ECO,
GDS with the instance merged, the instance's abstract and its three timing
views (one corner a session), flat timing across both levels in every mode,
BIST-mode IR drop at both levels, and the stricter antenna rules on the
merged GDS.

Open, and weaknesses found by the runs (none of them is a sign-off miss):

- The top's hold margin is thin: +0.078 ns in its sign-off, into a queue
  SRAM's BIST data pin, and on `scan_out[52]` +0.111 ns in its sign-off but
  +0.035 ns in flat timing, where the top's 0 ns output budget holds it in
  every mode.
- Sign-off reads the standard cells from the stock flow's platform (Liberty
  revision 0.1.3); the flow and the detector's timing views read the kit's
  own copy (0.1.4). With 0.1.4, flat timing misses hold by 0.029 ns on
  `scan_out[52]` at the fast corner (`doc/constraints.rst`).
- The hold repair on the global-route estimate leaves up to 0.8 ns of delay
  cells on the west inputs, which hold with room to spare on extracted wires.
  An ECO trial that took them off lowered the flow's setup slack
  (`runs/eco_west_inputs.rst`) and was not adopted.
- At a release, where only the design's own bench counts, both levels catch
  25 of 30 mutants (83.3%) against the 85% bar; the whole runs count the
  `+inside` extra bench as well (26 of 30).
- Density rules were not run, and the layouts carry no metal fill.
- The equivalence check treats x in the RTL as don't care and has the control
  rule off (`tools/README.rst`).
- IR figures come from supplies fed over every top pin shape, so they are
  lower bounds on what a package feed gives.

## Targets and results

Figures come from the whole sign-off runs (the detector's at `515509f`, the
top's at `39b350e`), unless the row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 6.51 ns | setup +0.309 ns detector, +0.244 ns top | sign-off |
| Hold, every corner | no violation | +0.078 ns detector, +0.078 ns top | sign-off |
| Modes timed | func, bist, shift | all three at slow, typical and fast corners, both levels | sign-off |
| Flat timing across both levels | no violation | setup +0.244 ns, hold +0.035 ns, every mode | `make check-flat-timing`, `runs/flat_timing.rst` |
| Throughput | 48,000 bursts/s | 58,336 bursts/s | bench `workload` in sign-off |
| Latency without contention | 8,192/E + 2,800 = 10,992 cycles | 10,819 cycles | bench `uncontended` in sign-off |
| Cells, whole design | about 138,000 | 107,100 synthesized (4 x 25,390 + 5,409) | `runs/synthesis_sizing.rst` |
| Instance utilization | 62% | 63.7% placed (sign-off), 62.4% (floorplan check) | sign-off, `make check` |
| Outline | about 2:1 | 3,472 x 1,701 um, 2.04:1 | `doc/floorplan.rst` |
| Channels between instances | at most 40 um | 36 um | floorplan check |
| Static IR drop, functional | 1.5% per level | detector 0.056%, top 0.079% | sign-off |
| Static IR drop, BIST on all 20 macros | 1.5% per level | detector 0.070%, top 0.077% | `make check-ir-bist` on the layouts of `39b350e` |
| Scan chains | at most 500 flops | detector 12 x 303 to 304, top 8 x 280 to 290 | `make check-scan-shift` |
| BIST session | within 6,000 cycles | 5,145 cycles, all 20 macros pass | `make check-bist-netlist` |
| DRC, LVS | no violation | 0 and clean at both levels, instance GDS merged into the top | sign-off |
| Antennas, diode counted per layer | no violation | 0 markers on the merged top GDS | `make check-antenna-strict` on the layouts of `39b350e` |
| Coverage | 90% lines and branches | detector 100% and 99.8%, top 100% and 99.8% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | detector 26 of 30 and 17 of 20, top 26 of 30 and 20 of 20 | sign-off |

## Using the repository

You need the installed EDA tools of this machine and the sign-off command,
`signoff`, which is the project's sign-off (`signoff help`). The tools that
run each step, their versions and their own settings are in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: the flow at full size through routing at both levels, the floorplan, scan and route checks and their self-tests, and the checks that CI adds (see `.ci/run`) |
| `make all LEVEL=msdd_detector` | One level from RTL to GDS and views (`make help` lists the stages) |
| `make check-netlists` | Scan shift through every chain, four-state reset check, netlist BIST, flat timing |
| `make check-ir-bist` | Static IR drop of both levels in BIST mode, by the sign-off command's power and ir checks |
| `make check-antenna-strict` | Antenna rules on the merged top GDS with a diode counted per layer (about 10 minutes) |
| `tb/run_bench.sh` | The top-level testbench's runs in Verilator |
| `signoff run signoff/msdd_detector.toml` | The detector's sign-off, then `signoff/msdd_top.toml` |

`build/` is a link to a folder outside the checkout and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, throughput, clocks, memories, power and test
- [doc/interface.rst](doc/interface.rst): ports, streams, registers, BIST handshake and resets
- [doc/algorithm.rst](doc/algorithm.rst): the detector's fixed-point arithmetic
- [doc/constraints.rst](doc/constraints.rst): clocks, modes, port budgets and exceptions
- [doc/floorplan.rst](doc/floorplan.rst): outlines, macro and pin placement, grid
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/](runs/): the runs table and a record of each run that decided something
