Release 1.0
===========

Decided: the release stands at commit ``1da6201``. The detector passes its
release run. The top fails its release run on the mutant bar alone (25 of
30 with its own bench, bar 26), so the release is not signed off at the top;
everything else at both levels passes. The release goes on from these routed
databases, and the bar stays open (``runs/mutants_release.rst``).

How it was run
--------------

On this machine (15 cores, 47 GB), in a fresh clone of ``1da6201`` whose
``build`` is a link to an empty folder:

1. ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: both
   flows from RTL to GDS at 4 threads, the whole sign-off run of each level
   with ``--record`` at 8 cores, then every project check and the hand-off
   views. 3,014 s. The only change that it leaves in the clone is
   ``runs/signoff.csv``, which ``--record`` writes (committed after the
   run), so the summary and the view manifest name the commit with
   "uncommitted changes" and "-dirty".
2. ``signoff run signoff/msdd_detector.toml --release -j 12``, then the same
   for ``msdd_top``, one after the other on the outputs of step 1.

CI (``.ci/run``) ran beside it in another fresh clone of ``1da6201`` with an
empty ``HOME`` at 4 threads and passed every step (2,617 s). The routed DEF
files and netlists of step 1 are byte for byte those of an earlier rebuild of
the same sources on this machine.

``make signoff`` summary
------------------------

As the target printed it (``build/signoff_summary.txt``)::

   Sign-off summary of commit 1da6201 with uncommitted changes, 4 threads, 2026-12-25 01:45
   Sign-off runs with --record

   step                    verdict  seconds  figure
   flow-detector           PASS          57  final.gds written, flow's own timing setup +0.527 ns, hold +0.125 ns
   flow-top                PASS          39  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   signoff-detector        PASS         978  SIGNOFF PASS, setup +0.470 ns, hold +0.130 ns
   signoff-top             PASS         953  SIGNOFF PASS, setup +0.759 ns, hold +0.119 ns
   scan-shift              PASS           2  detector 12 chains of 3639 flops, top 56 chains with 2310 own flops
   xprop                   PASS           1  RTL known from cycle 1, netlist known from cycle 1 (limit 16)
   bist-netlist            PASS           2  bist_done after 5145 cycles (limit 6000), bist_fail 0, stuck copy bist_fail 1
   flat                    PASS           6  setup +0.470 ns (func slow), hold +0.100 ns (func fast), Liberty 0.1.3
   flat-kit                PASS           5  setup +0.219 ns (func slow), hold +0.074 ns (func fast), Liberty 0.1.4
   ir-bist                 PASS         334  worst drop detector 0.0809 % (0.971 mV), top 0.3261 % (3.913 mV)
   power-sources           PASS           0  feed at both ends of 42 VDD and 43 VSS TopMetal2 stripes
   antenna                 PASS         589  0 markers on the merged top
   tm2                     PASS           4  top 0 violations (wide-line spacing: none, no line is wider than 5.0 um), detector 0 violations (no TopMetal2)
   layout-checks-detector  PASS           9  floorplan and scan check passed, route check passed in func, bist and shift mode
   layout-checks-top       PASS           6  floorplan and scan check passed, route check passed in func, bist and shift mode
   views                   PASS          29  26 views of commit 1da62012817dfd0417ab08475e24e597e6cb6f8d-dirty, read-back check passed at msdd_detector and msdd_top

   16 steps: 16 passed, 0 failed, 0 not run
   MAKE SIGNOFF PASS

Verdict lines of the whole runs (with ``--record``)::

   SIGNOFF PASS msdd_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS msdd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 12`` on the outputs of step 1.
The detector's took 500 s and the top's 537 s. Their verdict lines::

   SIGNOFF PASS msdd_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL msdd_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The mutant items, by the design's own bench alone::

   msdd_detector  all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
                  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
   msdd_top       all      83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
                  control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The top's survivors over all modules are numbers 3, 10, 13, 23 and 28 of its
draw, the same five as in the runs of ``mutants_release``. The detector's
count, 26 of 30, is the same in its run with the extra bench taken out, in the
own-bench figure that its whole run of step 1 notes, and in this release run,
three runs in a row; the top's,
25, is the same in four runs (two with the extra bench taken out, CI's and
this one). The ``record`` check compared the figures with those that step 1
wrote and passed at both levels (23 and 25 items).

Figures
-------

From the whole runs of step 1 (``report.json``) unless named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``msdd_detector``
     - ``msdd_top``
   * - Setup slack, worst over modes and corners
     - +0.470 ns (slow)
     - +0.759 ns (slow)
   * - Hold slack, worst
     - +0.130 ns (fast)
     - +0.119 ns (fast)
   * - Placed cells (``placed_cells``)
     - 29,135
     - 12,111
   * - Synthesized cells (``synth_cells``)
     - 24,705
     - 5,403
   * - Utilization
     - 64.2%
     - 75.7%
   * - Power, ``workload`` at the typical corner
     - 46.8 mW
     - 206.8 mW
   * - Static IR drop, functional
     - 0.070% (0.84 mV)
     - 0.647% (7.76 mV), ``u_det1/VSS`` at x 1631.8, y 835.5 um
   * - Static IR drop, BIST (``ir-bist`` step)
     - 0.081% (0.97 mV)
     - 0.326% (3.91 mV), ``u_det1/VSS`` at x 1631.8, y 835.5 um
   * - Line and branch coverage
     - 100%, 99.8% (99.6% by the own bench)
     - 100%, 99.8% (99.7% by the own bench)
   * - Mutants with the extra bench (non-release count)
     - 27 of 30, 17 of 20
     - 26 of 30, 20 of 20
   * - Mutants by the own bench alone (release count)
     - 26 of 30, 17 of 20
     - 25 of 30, 18 of 20
   * - Throughput, latency without contention
     - 58,336 bursts/s, 10,819 cycles
     - the same bench

The whole design has 128,651 placed cells (4 x 29,135 + 12,111) and 104,223
synthesized ones. Power and IR moved slightly from the figures of
``f407f4f`` (207.1 mW and 0.648% at the top) because the bench's descriptor
sequence changed, which changes the workload's activity; the layouts did not.

Earlier attempts
----------------

Two runs before this one failed and decided the last fix before the release:

- A rehearsal of ``make signoff THREADS=4 SIGNOFF_JOBS=6`` on ``d7d63f3``'s
  sources (working tree, started 23:51) built both levels and ran every step.
  It ended MAKE SIGNOFF FAIL: both whole runs failed only on ``record`` (the
  recorded figures were older) and the top also on ``levels`` (it follows the
  detector's verdict), as expected without ``--record``; every project check
  passed; ``views`` did not run. Its summary also showed that the summary
  read each sign-off verdict line as "last line is not a verdict", so it
  would have failed a true pass as well. The fix and the summary's self-test
  are in ``1a14733``.
- A first release run from a clean clone of ``d7d63f3`` passed both flows and
  the detector's whole run (SIGNOFF PASS), and was stopped during the top's
  whole run once that summary fault was found, since its summary would have
  failed. Its results were not used.

What failed or went unchecked
-----------------------------

- The top's release mutant bar, as above.
- Density rules and metal fill were not run (left to the chip).
- Current density on the supply grid was not judged.
- The whole runs used the extra bench for the mutant and coverage counts,
  which the release runs do not.
- ``make signoff`` ran beside CI, so its step times are not those of an idle
  machine.
