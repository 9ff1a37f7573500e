Release 1.4
===========

Decided: release 1.4 stands at commit ``2287eae``. It replaces release
1.3.1's spare detector with the lean detector (``msdd_detector_lean``, built
on ``msdd_detector_lean_base``): the same RTL, bench, pins and spare plan,
placed and routed again for area (``runs/area_recovery.rst``), under release
1.3.1's metal ECO top, whose layout is taken as it is (``msdd_top_lean``).
``make signoff`` passes all 24 steps, both whole sign-off runs pass, and the
lean detector passes its release run (26 of 30 mutants, 17 of 20 in
control). The lean top fails its release run on the mutant bar alone, 25 of
30 with its own bench against 26, with the survivors of releases 1.0 to
1.3.1, so release 1.4 is not signed off at the top; the ``tool:`` reason of
release 1.3.1 still holds (``release:msdd_top_lean:mutants`` in
``signoff/pending``). The detector's utilization is 63.8% with its spare
cells and 62.9% without, against the specification's 62%, which stays open
(``floorplan:msdd_detector_lean:utilization``).

How it was run
--------------

On this machine (15 cores, 47 GB), in a fresh clone of ``2287eae`` whose
``build`` is a link to an empty folder:

1. ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: all nine levels of
   release 1.4 from RTL to GDS at 4 threads, the whole sign-off runs of the
   lean detector and the lean top with ``--record`` at 8 cores, the spare
   check on the five spare levels, every project check and the hand-off
   views.
2. ``signoff run signoff/msdd_detector_lean.toml --release -j 8``, then
   ``signoff run signoff/msdd_top_lean.toml --release -j 8``, one after the
   other on the outputs of step 1, with the lock files visible beside the
   clone.

``make signoff`` summary
------------------------

As the target printed it (``build/signoff_summary.txt``; the uncommitted
change is the rows that ``--record`` added to ``runs/signoff.csv``, now
committed)::

   Sign-off summary of commit 2287eae with uncommitted changes, release 1.4, top msdd_top_lean with detector msdd_detector_lean, 4 threads, 2026-12-26 03:38
   Sign-off runs with --record

   step                          verdict  seconds  figure
   flow-msdd_detector            PASS          38  final.gds written, flow's own timing setup +0.527 ns, hold +0.125 ns
   flow-msdd_top                 PASS          29  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   flow-msdd_top_eco             PASS          20  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   flow-msdd_detector_spares     PASS          22  final.gds written, flow's own timing setup +0.527 ns, hold +0.125 ns
   flow-msdd_top_spares          PASS          18  final.gds written, flow's own timing setup +0.831 ns, hold +0.132 ns
   flow-msdd_top_metal_eco       PASS          21  final.gds written, flow's own timing setup +0.831 ns, hold +0.125 ns
   flow-msdd_detector_lean_base  PASS          71  final.gds written, flow's own timing setup +0.490 ns, hold +0.085 ns
   flow-msdd_detector_lean       PASS          22  final.gds written, flow's own timing setup +0.486 ns, hold +0.085 ns
   flow-msdd_top_lean            PASS          19  final.gds written, flow's own timing setup +0.735 ns, hold +0.105 ns
   signoff-detector              PASS         801  SIGNOFF PASS, setup +0.416 ns, hold +0.092 ns
   signoff-top                   PASS        1494  SIGNOFF PASS, setup +0.460 ns, hold +0.119 ns
   spare-check                   PASS           9  detector 26 modules, 1.637 %, reach 185.49 um, top 32 modules, 3.727 %, reach 184.59 um
   scan-shift                    PASS           2  detector 12 chains of 3639 flops, top 56 chains with 2311 own flops
   xprop                         PASS           1  RTL known from cycle 1, netlist known from cycle 1 (limit 16)
   bist-netlist                  PASS           3  bist_done after 5145 cycles (limit 6000), bist_fail 0, stuck copy bist_fail 1
   flat                          PASS           5  setup +0.300 ns (func slow), hold +0.092 ns (func fast), Liberty 0.1.3
   flat-kit                      PASS           5  setup +0.193 ns (func slow), hold +0.075 ns (func fast), Liberty 0.1.4
   ir-bist                       PASS         474  worst drop detector 0.0742 % (0.891 mV), top 0.3265 % (3.918 mV) (msdd_top_lean)
   power-sources                 PASS           1  feed at both ends of 42 VDD and 43 VSS TopMetal2 stripes
   antenna                       PASS         468  0 markers on the merged top
   tm2                           PASS           2  top 0 violations (wide-line spacing: none, no line is wider than 5.0 um), detector 0 violations (no TopMetal2)
   layout-checks-detector        PASS           9  floorplan and scan check passed, route check passed in func, bist and shift mode
   layout-checks-top             PASS           9  floorplan and scan check passed, route check passed in func, bist and shift mode
   views                         PASS          23  29 views of commit 2287eae5b81140b2dadc7eeee76ec6e8b9d82751-dirty, read-back check passed at msdd_detector and msdd_top

   24 steps: 24 passed, 0 failed, 0 not run
   MAKE SIGNOFF PASS

Step 1 rebuilt release 1.3.1's levels byte for byte at the same 4 threads:
``final.def`` and ``final.v`` of the metal ECO top MD5 ``6ac1b612...`` and
``7fb7094b...``, of the spare detector ``539ca6b4...`` and ``1fb8d71d...``,
as in the release 1.3.1 run. The lean detector's ``final.def``
(``baa1ec18...``) equals the one the working tree built at ``2287eae``. The
lean top's ``final.v`` is the metal ECO top's byte for byte, and its
``final.def`` differs from it in the one comment line that names the level.

The whole runs
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``msdd_detector_lean``
     - ``msdd_top_lean``
   * - Verdict
     - SIGNOFF PASS, 801 s
     - SIGNOFF PASS, 1,494 s
   * - Setup, hold (worst over modes and corners)
     - +0.416 ns, +0.092 ns
     - +0.460 ns, +0.119 ns
   * - Cells placed, cell area
     - 28,369, 466,883 um2
     - 12,798, 248,408 um2
   * - Utilization (``utilisation_pct``)
     - 63.75%
     - 75.81%
   * - Power, typical functional
     - 46.56 mW
     - 205.86 mW
   * - Static IR drop, functional
     - 0.056%
     - 0.644%
   * - Frozen
     - ports, pins, pin order, outline kept against release 1.3.1's spare
       detector (4 items)
     - every kept item and layer against the metal ECO top (20 items); 0
       cells added, removed, resized or moved, 0 nets rerouted

The top's worst setup path runs from ``u_cdc.cfg_doppler_base[7]`` into
``u_det3``'s ``cfg_doppler_base[7]``: the lean detector's inputs now meet
their budget with 0.1 ns of margin where the release's had 0.4 ns, so the top
reads +0.460 ns where it read +0.759 ns. Its worst hold, +0.119 ns, is as in
release 1.3.1.

Release runs
------------

- ``signoff run signoff/msdd_detector_lean.toml --release -j 8``: SIGNOFF
  PASS in 602 s, 31 checks passed; mutants 26 of 30 (86.7%) and 17 of 20 in
  control (85%), record 23 of 23 figures within 2% of the rows that step 1
  wrote.
- ``signoff run signoff/msdd_top_lean.toml --release -j 8``: SIGNOFF FAIL in
  1,168 s on mutants alone (31 checks passed): 25 of 30 caught (83.3%, bar
  85%, one proved equivalent) and 18 of 20 in control, survivors 3, 10, 13,
  23 and 28 in the main draw and 92 and 110 in control, as in release
  1.3.1. Every proof and RAM-pin analysis of the mutant check ran under
  ``prlimit --cpu=20`` (52) or ``--cpu=21`` (11), at ``patience = 10`` in
  the shared settings (``mutants/proofs/*.log.cmd``), so the ``tool:`` reason
  of release 1.3.1 still holds.


Earlier starts
--------------

- ``fe1e655``: the step ``flow-msdd_detector_lean_base`` failed at once,
  ``no step named 'flow-msdd_detector_lean_base'``: flow steps were defined
  for detectors and tops alone. The other flows passed, and the run was
  stopped by hand in the detector's sign-off, since it could not end in a
  pass. Every level of a release now has a flow step (``edd8ece``).
- ``edd8ece``: ``make signoff`` ended FAIL after 3,175 s. Both whole sign-off
  runs passed (lean detector 847 s, setup +0.416 ns, hold +0.092 ns; lean top
  1,584 s), and so did the flows, the spare check, scan shift, the reset
  check, netlist BIST and flat timing on 0.1.3 (hold +0.012 ns). Flat timing
  on 0.1.4 failed: hold -0.026 ns (total -0.319 ns) at the fast corner in
  every mode, from ``scan_in[45]`` into ``u_det3``'s
  ``g_engine[0].u_engine.metric_1[2][17]`` (its ``SCD`` pin). The next
  run's start removed this run's folder while its ``--release`` steps were
  beginning, so the summary of its remaining steps was not kept and those
  ``--release`` steps did not run. The fix, an ECO on the routed lean
  detector that pads its input paths, is in ``runs/area_recovery.rst``
  (``2287eae``).

CI
--

``.ci/run`` in a fresh clone of ``b3320fb`` (this record's first commit,
which adds records and documents to ``2287eae``) with an empty ``HOME``,
alone on the machine: passed in 1,574 s, 28 steps in four lanes, the lean
levels' flows, abstract and utilization self-tests and area table in the
layout lane (``checks/ci.rst``).

After the review mends (``414797c``, ``55caaf6``: one walk in the area
table, no source copy in the lean top's flow, the ECO stage's input hold
budget passed as the stage's ``PORT_HOLD_MARGIN``), every level rebuilt in
the working tree to the same ``final.def`` and ``final.v``, and ``.ci/run``
in a fresh clone of ``55caaf6`` with an empty ``HOME`` passed in 1,538 s.
