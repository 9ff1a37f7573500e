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

**Not signed off.** The detector's whole sign-off run at commit `a8f57b0`
passes every physical, timing and logic check (placement, routing, antennas,
grid, IR drop, DRC, LVS, equivalence, RTL match, gate simulation, crossings,
slack in all three modes at every corner) and fails on coverage (branches
88.2% against 90%), mutants (25 of 30 caught against 26) and the record of
figures, which had no committed row. The top's whole run at the same commit
passes the same checks and fails on mutants (24 of 30), on `levels` (the
detector's run fails) and on the record. The runs are described in
`runs/signoff_first_whole.rst`. Better tests then closed the test misses:
`--only coverage,mutants` at `ce894ff` gives the detector 100% of lines,
99.8% of branches and 26 of 30 mutants (86.7%, control 85%), and the top
26 of 30 mutants (control 20 of 20). A whole run of both levels on that
commit has not been made, so the top's `levels` check and its record row stay
open in `signoff/pending`.

Closed: the specification, reference model, RTL at full size (`ENGINES` = 1,
see `runs/synthesis_sizing.rst`), the self-checking testbench (ten runs, all
passing), constraints for `func`, `bist` and `shift` at both levels, the flow
through synthesis, scan, floorplan, grid, placement, clock tree, routing, ECO,
GDS with the instance merged, and the instance's abstract and three timing
views. Open: the items listed in `signoff/pending`. RTL freeze has not been declared.

## Targets and results

Figures come from the sign-off runs of the commit named in each row (the
detector's whole run at `a8f57b0`), unless the row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C | 6.51 ns | setup +0.309 ns detector, +0.020 ns top | sign-off, `a8f57b0` |
| Hold, every corner | no violation | +0.078 ns detector, +0.061 ns top | sign-off, `a8f57b0` |
| Modes timed | func, bist, shift | all three at slow, typical and fast corners, both levels | sign-off, `a8f57b0` |
| Throughput | 48,000 bursts/s | 58,336 bursts/s | bench `workload`, `a8f57b0` |
| Latency without contention | 8,192/E + 2,800 = 10,992 cycles | 10,819 cycles | bench `uncontended`, `a8f57b0` |
| Cells, whole design | about 138,000 | 107,100 synthesized (4 x 25,390 + 5,409) | `runs/synthesis_sizing.rst` |
| Instance utilization | 62% | 63.7% placed (sign-off), 62.4% (floorplan check) | `a8f57b0` |
| Outline | about 2:1 | 3,472 x 1,701 um, 2.04:1 | `doc/floorplan.rst` |
| Channels between instances | at most 40 um | 36 um | floorplan check |
| Static IR drop, 1.5% per level | 3% in all | detector 0.06%, top 0.08% (functional workload; BIST workload not run) | sign-off, `a8f57b0` |
| Scan chains | at most 500 flops | detector 12 x 303 to 304, top 8 x 280 to 290 | `make check-scan-shift` |
| BIST session | within 6,000 cycles | 5,145 cycles, all 20 macros pass | `make check-bist-netlist` |
| DRC, LVS | no violation | 0 and clean at both levels, instance GDS merged into the top | sign-off, `a8f57b0` |
| Coverage | 90% lines and branches | 100% lines, 99.8% branches | sign-off `--only coverage`, `ce894ff` |
| Mutants | 26 of 30, 14 of 20 in control | detector 26 of 30 and 17 of 20, top 26 of 30 and 20 of 20 | sign-off `--only mutants`, `ce894ff` |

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
