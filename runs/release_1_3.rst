Release 1.3
===========

Decided: release 1.3 stands at commit ``15bf266``. It is release 1.2 with
the metal-only fix of ``eco_access_error`` on the top: refused APB accesses
answer ``apb_pslverr`` = 1, and ``STATUS`` bit 6 ``ACCESS_ERROR`` holds the
news until a ``STATUS`` read. The detector is release 1.2's spare detector.
``make signoff`` passes every step, and both whole sign-off runs pass. The
spare detector passes its release run. The metal ECO top fails its release
run on the mutant bar alone (25 of 30 with its own bench, bar 26), as the
tops of releases 1.0 to 1.2 did, so release 1.3 is not signed off at the
top; everything else at both levels passes, the ``frozen`` check and goals of
the metal ECO included. The bar stays open
(``release:msdd_top_metal_eco:mutants`` in ``signoff/pending``).

How it was run
--------------

On this machine (15 cores, 47 GB), in a fresh clone of ``15bf266`` whose
``build`` is a link to an empty folder:

1. ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: all six levels from
   RTL to GDS at 4 threads, the whole sign-off runs of the spare detector and
   of the metal ECO top with ``--record`` at 8 cores, the spare check, every
   project check on release 1.3 and the hand-off views. 2,881 s. The top has
   no earlier rows in ``runs/signoff.csv``, so the runs recorded their
   figures, and the file was committed after the run (``35e8913``); the
   detector's rows did not change.
2. ``signoff run signoff/msdd_detector_spares.toml --release -j 8``, then the
   same for ``msdd_top_metal_eco``, one after the other on the outputs of
   step 1, with the lock files visible beside the clone.

A first start of the same run, without ``--record``, was stopped after five
minutes, in its flows, once it was clear that the top's ``record`` check
would have nothing to compare with.

Step 1 rebuilt release 1.2's levels as the metal ECO's start. The spare
top's and the spare detector's ``final.def`` and ``final.v`` are byte for
byte those of the release 1.2 run (MD5 ``400a6d0f...`` and ``e27ddb70...``
for the top, ``539ca6b4...`` and ``1fb8d71d...`` for the detector), at the
same 4 threads.

``make signoff`` summary
------------------------

As the target printed it (``build/signoff_summary.txt``; the commit is marked
as having uncommitted changes because ``--record`` wrote
``runs/signoff.csv``)::

   Sign-off summary of commit 15bf266 with uncommitted changes, release 1.3, top msdd_top_metal_eco with detector msdd_detector_spares, 4 threads, 2026-12-25 17:56
   Sign-off runs with --record
   
   step                       verdict  seconds  figure
   flow-msdd_detector         PASS          40  final.gds written, flow's own timing setup +0.527 ns, hold +0.125 ns
   flow-msdd_top              PASS          32  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   flow-msdd_top_eco          PASS          22  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   flow-msdd_detector_spares  PASS          23  final.gds written, flow's own timing setup +0.527 ns, hold +0.125 ns
   flow-msdd_top_spares       PASS          18  final.gds written, flow's own timing setup +0.831 ns, hold +0.132 ns
   flow-msdd_top_metal_eco    PASS          18  final.gds written, flow's own timing setup +0.831 ns, hold +0.125 ns
   signoff-detector           PASS         848  SIGNOFF PASS, setup +0.471 ns, hold +0.130 ns
   signoff-top                PASS        1001  SIGNOFF PASS, setup +0.759 ns, hold +0.119 ns
   spare-check                PASS           5  detector 28 modules, 1.718 %, reach 179.64 um, top 32 modules, 3.727 %, reach 184.59 um
   scan-shift                 PASS           2  detector 12 chains of 3639 flops, top 56 chains with 2311 own flops
   xprop                      PASS           1  RTL known from cycle 1, netlist known from cycle 1 (limit 16)
   bist-netlist               PASS           3  bist_done after 5145 cycles (limit 6000), bist_fail 0, stuck copy bist_fail 1
   flat                       PASS           6  setup +0.468 ns (func slow), hold +0.100 ns (func fast), Liberty 0.1.3
   flat-kit                   PASS           6  setup +0.220 ns (func slow), hold +0.074 ns (func fast), Liberty 0.1.4
   ir-bist                    PASS         335  worst drop detector 0.0809 % (0.971 mV), top 0.3261 % (3.913 mV) (msdd_top_metal_eco)
   power-sources              PASS           0  feed at both ends of 42 VDD and 43 VSS TopMetal2 stripes
   antenna                    PASS         485  0 markers on the merged top
   tm2                        PASS           3  top 0 violations (wide-line spacing: none, no line is wider than 5.0 um), detector 0 violations (no TopMetal2)
   layout-checks-detector     PASS           6  floorplan and scan check passed, route check passed in func, bist and shift mode
   layout-checks-top          PASS           7  floorplan and scan check passed, route check passed in func, bist and shift mode
   views                      PASS          19  29 views of commit 15bf266ef19a3035612c6484b3887b38bc5e15dc-dirty, read-back check passed at msdd_detector and msdd_top
   
   21 steps: 21 passed, 0 failed, 0 not run
   MAKE SIGNOFF PASS

Release runs
------------

Verdict lines::

   SIGNOFF PASS msdd_detector_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL msdd_top_metal_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The detector took 550 s and the top 835 s at 8 cores. The detector's own
bench catches 26 of its 30 mutants and 17 of 20 in control logic. The top's
catches 25 of 30 and 18 of 20; its survivors are mutants 3, 10, 13, 23 and
28 over all modules and 92 and 110 in control, as in releases 1.0 to 1.2,
none of them in ``msdd_regs``, the APB slave or a spare cell. Both runs pass
``lock``, ``frozen``, ``goals`` and ``record`` (the figures within 2% of the
recorded ones), and the top passes ``levels`` on the spare detector's whole
run of step 1.

The ``[frozen]`` figures of the top's release run are those of the whole run
(``eco_access_error``): 0 changes in ports, pins, pin order, outline,
placement, base layers, clock tree, TopVia2 and TopMetal2, with
``spare_m28_flop0`` excepted from the clock tree; no cell added, removed,
resized or moved, and 31 nets rerouted. Setup is +0.759 ns and hold
+0.119 ns, as in release 1.2. The detector's figures are release 1.2's:
setup +0.471 ns and hold +0.130 ns.

CI (``.ci/run``) at ``2ee894a``, in a fresh clone with an empty ``HOME``
and alone on the machine: passed in 1,200 s, 25 steps, the metal ECO's flow, its
equivalence proof and its function checks included (``checks/ci.rst``).
``2ee894a`` differs from ``15bf266`` in records, documents, pictures, the pending row
of the top's mutant bar and ``runs/signoff.csv`` alone.

Later mends
-----------

``2f50c84`` moves the scratch-copy routing that the spare stage and the metal
ECO each held (obstructions from the other nets' wires, the route with its
checks, and the writing and reading of the routes DEF) into one file,
``flow/scratch_routes.tcl``. The spare stage now also fails on a router
violation in its scratch copy, as the metal ECO did. Both spare levels and
the metal ECO rebuild with the same ``final.def`` and ``final.v`` byte for
byte, and the new check failed the first mapping with ``spare_m28_inv0`` (one
violation) before the file was put back. ``4b304d1`` judges both copies of
the spare self-test with one function. CI passed at ``4b304d1`` in 1,181 s
(``checks/ci.rst``).

Open
----

- The metal ECO top's release bar on mutants
  (``release:msdd_top_metal_eco:mutants`` in ``signoff/pending``): 25 of 30
  with its own bench, bar 26, the same draw and survivors as releases 1.0 to
  1.2.
- The detector's ``rtl`` check leaves 229 of 11,355 compare points to random
  simulation in this run (238 in the release 1.2 whole run).
- Density rules and metal fill were not run, and current density was not
  judged.
