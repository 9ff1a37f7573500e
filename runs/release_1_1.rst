Release 1.1
===========

Decided: release 1.1 stands at commit ``398ef35``. It is release 1.0's
routed top with the ECO of ``eco_dropped_saturation``, and the detector is
unchanged. The detector passes its release run. The ECO top fails its
release run on the mutant bar alone (25 of 30 with its own bench, bar 26), as
release 1.0's top did, so release 1.1 is not signed off at the top;
everything else at both levels passes, the ECO's frozen check and goals
included. The bar stays open (``release:msdd_top_eco:mutants`` in
``signoff/pending``).

How it was run
--------------

On this machine (15 cores, 47 GB), in a fresh clone of ``398ef35`` whose
``build`` is a link to an empty folder:

1. ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: the
   detector, release 1.0's top and the ECO from RTL to GDS at 4 threads,
   the whole sign-off runs of the detector and of the ECO top with
   ``--record`` at 8 cores, then every project check on the ECO top and the
   hand-off views. 2,676 s. The only change that it leaves in the clone is
   ``runs/signoff.csv``, which ``--record`` writes (committed after the
   run), so the summary and the view manifest name the commit with
   "uncommitted changes" and "-dirty".
2. ``signoff run signoff/msdd_detector.toml --release -j 8``, then the same
   for ``msdd_top_eco``, one after the other on the outputs of step 1.

Step 1 rebuilt release 1.0's top as the ECO's start. Its ``final.def`` and
``final.v`` are byte for byte those of the release 1.0 run (MD5
``286e4439...`` and ``1d08e4e0...``), at the same 4 threads, and its GDS and
the detector's differ from release 1.0's only in the dates of their records.

Commits after ``398ef35`` change no stage's result: they name the ECO's
source folder once, drop unused variables from the ECO scripts (the ECO's
layout is again the same byte for byte), and move the sign-off settings that
both tops share into ``signoff/msdd_top.common.toml``. Partial runs of both
configurations after that move gave the same items and figures in lock,
structure, crossings, macros, sdc, constrained, exceptions, frozen, equiv,
placement, grid and power as the configuration of ``398ef35``.

CI (``.ci/run``) passed at ``3b5f857`` in a fresh clone with an empty
``HOME``, alone on the machine, in 1,031 s. The commits from there to
``398ef35`` move the router's own commands of the ECO into ``tools/`` (the
ECO's layout is the same byte for byte) and add documents.

``make signoff`` summary
------------------------

As the target printed it (``build/signoff_summary.txt``)::

   Sign-off summary of commit 398ef35 with uncommitted changes, top msdd_top_eco, 4 threads, 2026-12-25 07:47
   Sign-off runs with --record

   step                    verdict  seconds  figure
   flow-detector           PASS          58  final.gds written, flow's own timing setup +0.527 ns, hold +0.125 ns
   flow-top                PASS          37  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   flow-eco                PASS          25  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   signoff-detector        PASS         880  SIGNOFF PASS, setup +0.470 ns, hold +0.130 ns
   signoff-top             PASS         878  SIGNOFF PASS, setup +0.759 ns, hold +0.119 ns
   scan-shift              PASS           2  detector 12 chains of 3639 flops, top 56 chains with 2310 own flops
   xprop                   PASS           1  RTL known from cycle 1, netlist known from cycle 1 (limit 16)
   bist-netlist            PASS           2  bist_done after 5145 cycles (limit 6000), bist_fail 0, stuck copy bist_fail 1
   flat                    PASS           6  setup +0.470 ns (func slow), hold +0.100 ns (func fast), Liberty 0.1.3
   flat-kit                PASS           4  setup +0.219 ns (func slow), hold +0.074 ns (func fast), Liberty 0.1.4
   ir-bist                 PASS         287  worst drop detector 0.0809 % (0.971 mV), top 0.3261 % (3.913 mV) (msdd_top_eco)
   power-sources           PASS           0  feed at both ends of 42 VDD and 43 VSS TopMetal2 stripes
   antenna                 PASS         465  0 markers on the merged top
   tm2                     PASS           2  top 0 violations (wide-line spacing: none, no line is wider than 5.0 um), detector 0 violations (no TopMetal2)
   layout-checks-detector  PASS           5  floorplan and scan check passed, route check passed in func, bist and shift mode
   layout-checks-top       PASS           5  floorplan and scan check passed, route check passed in func, bist and shift mode
   views                   PASS          18  26 views of commit 398ef359f164ba72f183e006453f9641ed89b76e-dirty, read-back check passed at msdd_detector and msdd_top

   17 steps: 17 passed, 0 failed, 0 not run
   MAKE SIGNOFF PASS

Verdict lines of the whole runs (with ``--record``)::

   SIGNOFF PASS msdd_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS msdd_top_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO top's run includes the ``frozen`` check against release 1.0's routed
top and the ECO's goals (``eco_dropped_saturation`` gives both).

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 8`` on the outputs of step 1.
The detector's took 550 s and the ECO top's 649 s. Their verdict lines::

   SIGNOFF PASS msdd_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL msdd_top_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The mutant items, by the design's own bench alone::

   msdd_detector  all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
                  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
   msdd_top_eco   all      83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
                  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

The ECO top's survivors over all modules are numbers 3, 10, 13, 23 and 28,
and in control logic 92 and 110: the mutants of release 1.0's draw, none in
the changed counter (``eco_dropped_saturation``). The detector's count, 26 of
30, is the same as in release 1.0's release run. The ``record`` check compared
the figures with those that step 1 wrote and passed at both levels (23 and 25
items).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``msdd_detector``
     - ``msdd_top_eco``
   * - Setup, slow corner, worst mode
     - +0.470 ns
     - +0.759 ns
   * - Hold, fast corner, worst mode
     - +0.130 ns
     - +0.119 ns
   * - Placed cells, synthesized cells
     - 29,135, 24,705
     - 12,126, 5,433
   * - Utilization of the core, macros included
     - 64.2%
     - 75.7%
   * - Static IR drop, ``func`` and BIST
     - 0.070%, 0.081%
     - 0.647%, 0.326%
   * - Power, ``func`` workload
     - 46.79 mW
     - 206.78 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean with the detector's GDS merged
   * - Coverage, lines and branches
     - 100%, 99.8% (498 of 499)
     - 100%, 99.8% (657 of 658)

Release 1.0's top alone
-----------------------

``make signoff TOP_LEVEL=msdd_top THREADS=4 SIGNOFF_JOBS=8``, without
``--record``, in another fresh clone (commit ``56551d4``, which differs from
``398ef35`` in documents only) signs off release 1.0's top with the same
scripts. It ended in MAKE SIGNOFF PASS, all 16 steps, in 2,724 s. The whole
runs gave ``SIGNOFF PASS msdd_detector: 30 passed`` and ``SIGNOFF PASS
msdd_top: 31 passed``, their ``record`` check included, and every project
check gave release 1.0's figures. The rebuilt top's ``final.def`` and
``final.v`` were again those of the release 1.0 run byte for byte.

Failed or not checked
---------------------

- The first start of this release run, at ``4401082``, was stopped after 30 s
  because the ECO's flow script still called the router's own commands
  directly. They moved into ``tools/eco_hooks.tcl`` (``21e210c``,
  ``398ef35``), and the release run started again from a new clone.
- Density rules were not run, current density was not judged, and the
  layouts carry no metal fill, as in release 1.0.
- The kit's extra DRC rules run in the whole runs and not in the release
  runs, which note "the kit's extra rules were not run: this is a release of
  over 10,000 cells".
