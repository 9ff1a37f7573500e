Release 1.2
===========

Decided: release 1.2 stands at commit ``78c7d93``. It is release 1.1 with
the spare cells of ``spare_cells`` in both levels, and nothing functional
changes. The spare detector passes its release run. The spare
top fails its release run on the mutant bar alone (25 of 30 with its own
bench, bar 26), as the tops of releases 1.0 and 1.1 did, so release 1.2 is
not signed off at the top; everything else at both levels passes, the
frozen checks and goals of both spare levels included. The bar stays open
(``release:msdd_top_spares:mutants`` in ``signoff/pending``).

How it was run
--------------

On this machine (15 cores, 47 GB), in a fresh clone of ``78c7d93`` whose
``build`` is a link to an empty folder:

1. ``make signoff SIGNOFF_JOBS=8``: the detector, release 1.0's top, the ECO
   and both spare levels from RTL to GDS at 4 threads, the whole sign-off
   runs of the spare detector and of the spare top at 8 cores, the spare
   check, every project check on the spare top and the hand-off views.
   3,609 s. The whole runs compare their figures with the committed
   ``runs/signoff.csv`` (no ``--record``), so the clone stays clean.
2. ``signoff run signoff/msdd_detector_spares.toml --release -j 8``, then the
   same for ``msdd_top_spares``, one after the other on the outputs of step 1.

Step 1 rebuilt release 1.1's ECO top as the spare top's start. Its
``final.def`` and ``final.v`` are byte for byte those of the release 1.1 run
(MD5 ``3ccecaf1...`` and ``c922f2b2...``), at the same 4 threads. The spare
levels' ``final.def`` equal those of the whole runs in the working tree that
``spare_cells`` records (MD5 ``539ca6b4...`` for the detector and
``400a6d0f...`` for the top), so that record's figures and the pictures in
the floorplan chapter are of the released layouts.

CI (``.ci/run``) at ``78c7d93``, in a fresh clone with an empty ``HOME``
and alone on the machine, failed in 1,154 s on ``check-ir-bist`` alone: the
spare top's configuration named the spare detector's whole-run report for its
detector, and CI makes no whole run, so the top's power and IR checks could
not start. Commit ``1cc22a6`` makes that report a variable with the same
default and has the IR check point it at its own detector run. It changes no
stage and no sign-off result of the release run: the ``levels`` check passes
on the default, and ``check-ir-bist`` gives the same drops. CI then passed at ``1cc22a6`` in 1,122 s.
``22dd284`` keeps the spare settings of both levels in one file and stops a
top's block GDS from reaching the make that builds the detector; both spare
levels rebuild with the same ``final.def`` byte for byte, and CI passed at
``1414ca1`` in 1,142 s.

``make signoff TOP_LEVEL=msdd_top_eco`` with ``SIGNOFF_STEPS`` set to the
scan shift, reset, netlist BIST, flat timing, TopMetal2, floorplan and route
checks and the views passed on the working build at ``20733a8`` (27 views,
the interface document from the patched copy), after the ECO top's GDS was
written again; its flows and sign-off runs were not repeated there.

``make signoff`` summary
------------------------

As the target printed it (``build/signoff_summary.txt``)::

   Sign-off summary of commit 78c7d93, top msdd_top_spares, 4 threads, 2026-12-25 13:14

   step                    verdict  seconds  figure
   flow-detector           PASS          57  final.gds written, flow's own timing setup +0.527 ns, hold +0.125 ns
   flow-top                PASS          42  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   flow-eco                PASS          31  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   flow-detector-spares    PASS          31  final.gds written, flow's own timing setup +0.527 ns, hold +0.125 ns
   flow-top-spares         PASS          28  final.gds written, flow's own timing setup +0.831 ns, hold +0.132 ns
   signoff-detector        PASS        1208  SIGNOFF PASS, setup +0.471 ns, hold +0.130 ns
   signoff-top             PASS        1046  SIGNOFF PASS, setup +0.759 ns, hold +0.119 ns
   spare-check             PASS           5  detector 28 modules, 1.718 %, reach 179.64 um, top 32 modules, 3.786 %, reach 184.59 um
   scan-shift              PASS           3  detector 12 chains of 3639 flops, top 56 chains with 2310 own flops
   xprop                   PASS           1  RTL known from cycle 1, netlist known from cycle 1 (limit 16)
   bist-netlist            PASS           3  bist_done after 5145 cycles (limit 6000), bist_fail 0, stuck copy bist_fail 1
   flat                    PASS           7  setup +0.468 ns (func slow), hold +0.100 ns (func fast), Liberty 0.1.3
   flat-kit                PASS           7  setup +0.220 ns (func slow), hold +0.074 ns (func fast), Liberty 0.1.4
   ir-bist                 PASS         424  worst drop detector 0.0809 % (0.971 mV), top 0.3261 % (3.913 mV) (msdd_top_spares)
   power-sources           PASS           0  feed at both ends of 42 VDD and 43 VSS TopMetal2 stripes
   antenna                 PASS         666  0 markers on the merged top
   tm2                     PASS           4  top 0 violations (wide-line spacing: none, no line is wider than 5.0 um), detector 0 violations (no TopMetal2)
   layout-checks-detector  PASS           8  floorplan and scan check passed, route check passed in func, bist and shift mode
   layout-checks-top       PASS           8  floorplan and scan check passed, route check passed in func, bist and shift mode
   views                   PASS          28  29 views of commit 78c7d935121ffb0691eb19beb88aed18aad0b89f, read-back check passed at msdd_detector and msdd_top

   20 steps: 20 passed, 0 failed, 0 not run
   MAKE SIGNOFF PASS

Release runs
------------

Verdict lines::

   SIGNOFF PASS msdd_detector_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL msdd_top_spares (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The detector took 827 s and the top 847 s at 8 cores. The detector's own
bench catches 26 of its 30 mutants and 17 of 20 in control logic. The top's
catches 25 of 30 and 18 of 20; its survivors are mutants 3, 10, 13, 23 and
28 over all modules and 92 and 110 in control, as in releases 1.0 and 1.1.
Both runs pass ``lock``, ``frozen``, ``goals`` and ``record`` (the figures
within 2% of ``runs/signoff.csv``), and the top passes ``levels`` on the
spare detector's whole run of step 1.

The ``[frozen]`` figures of both release runs are those of ``spare_cells``:
0 changes in ports, pins, pin order, outline, placement, clock tree and
logic, with the spare flops excepted; 588 and 672 cells added, none removed,
resized or moved, and 168 and 192 nets rerouted, the tie nets alone. Setup is
+0.471 and +0.759 ns and hold +0.130 and +0.119 ns.

The whole runs of step 1 list ``lock`` as not applicable, because the clone's
parent folder held no lock files. Before step 2 the lock files were made
visible beside the clone, and both release runs ran ``lock`` and passed it.
The sign-off command noted in the top's run that the kit's extra DRC rules
are not run at this size and that density was not checked.

Open
----

- The spare top's release bar on mutants (``release:msdd_top_spares:mutants``
  in ``signoff/pending``): 25 of 30 with its own bench, bar 26, the same draw
  and survivors as releases 1.0 and 1.1.
- The top's spare area is 3.79% of its standard-cell area, above the plan's
  2% (``spare_cells``).
- Density rules, metal fill and current density, as in release 1.1.
