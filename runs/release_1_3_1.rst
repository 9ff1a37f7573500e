Release 1.3.1
=============

Decided: release 1.3.1 stands at commit ``a3e50dd``. It is release 1.3's
RTL and layouts, signed off with the bench of ``eco/bench_reach.patch``,
which reaches the top's mutant survivors and the resets around
``ACCESS_ERROR`` (``runs/mutants_release.rst``), and with ``patience = 10``
in the top's shared settings. ``make signoff`` passes every step, both whole
sign-off runs pass, and the spare detector passes its release run. The metal
ECO top fails its release run on the mutant bar alone (25 of 30 with its own
bench, bar 26), with the survivors of releases 1.0 to 1.3, so release 1.3.1
is not signed off at the top. The bar stays open in ``signoff/pending``
(``release:msdd_top_metal_eco:mutants``), now with a ``tool:`` reason,
because the command's ``patience`` does not reach its mutant proofs.

How it was run
--------------

On this machine (15 cores, 47 GB), in a fresh clone of ``a3e50dd`` whose
``build`` is a link to an empty folder:

1. ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: all six levels from
   RTL to GDS at 4 threads, release 1.3.1's copy of the sources in the top's
   flow step, the whole sign-off runs of the spare detector and of the metal
   ECO top with ``--record`` at 8 cores, the spare check, every project check
   and the hand-off views. 3,360 s. The recorded figures equal the rows of
   ``runs/signoff.csv``, which the run left unchanged (the views name the
   commit without uncommitted changes).
2. ``signoff run signoff/msdd_detector_spares.toml --release -j 8``, then
   ``signoff run signoff/msdd_top_metal_eco.toml --release -j 8``, one after
   the other on the outputs of step 1, with the lock files visible beside the
   clone.

Step 1 rebuilt release 1.3's levels. The metal ECO top's and the spare
detector's ``final.def`` and ``final.v`` are byte for byte those of the
release 1.3 run (MD5 ``6ac1b612...`` and ``7fb7094b...`` for the top,
``539ca6b4...`` and ``1fb8d71d...`` for the detector), at the same 4
threads.

``make signoff`` summary
------------------------

As the target printed it (``build/signoff_summary.txt``)::

   Sign-off summary of commit a3e50dd, release 1.3.1, top msdd_top_metal_eco with detector msdd_detector_spares, 4 threads, 2026-12-25 22:22
   Sign-off runs with --record

   step                       verdict  seconds  figure
   flow-msdd_detector         PASS          38  final.gds written, flow's own timing setup +0.527 ns, hold +0.125 ns
   flow-msdd_top              PASS          27  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   flow-msdd_top_eco          PASS          19  final.gds written, flow's own timing setup +0.830 ns, hold +0.132 ns
   flow-msdd_detector_spares  PASS          18  final.gds written, flow's own timing setup +0.527 ns, hold +0.125 ns
   flow-msdd_top_spares       PASS          16  final.gds written, flow's own timing setup +0.831 ns, hold +0.132 ns
   flow-msdd_top_metal_eco    PASS          17  final.gds written, flow's own timing setup +0.831 ns, hold +0.125 ns
   signoff-detector           PASS         809  SIGNOFF PASS, setup +0.471 ns, hold +0.130 ns
   signoff-top                PASS        1491  SIGNOFF PASS, setup +0.759 ns, hold +0.119 ns
   spare-check                PASS           5  detector 28 modules, 1.718 %, reach 179.64 um, top 32 modules, 3.727 %, reach 184.59 um
   scan-shift                 PASS           2  detector 12 chains of 3639 flops, top 56 chains with 2311 own flops
   xprop                      PASS           1  RTL known from cycle 1, netlist known from cycle 1 (limit 16)
   bist-netlist               PASS           2  bist_done after 5145 cycles (limit 6000), bist_fail 0, stuck copy bist_fail 1
   flat                       PASS           5  setup +0.468 ns (func slow), hold +0.100 ns (func fast), Liberty 0.1.3
   flat-kit                   PASS           4  setup +0.220 ns (func slow), hold +0.074 ns (func fast), Liberty 0.1.4
   ir-bist                    PASS         440  worst drop detector 0.0809 % (0.971 mV), top 0.3261 % (3.913 mV) (msdd_top_metal_eco)
   power-sources              PASS           0  feed at both ends of 42 VDD and 43 VSS TopMetal2 stripes
   antenna                    PASS         434  0 markers on the merged top
   tm2                        PASS           2  top 0 violations (wide-line spacing: none, no line is wider than 5.0 um), detector 0 violations (no TopMetal2)
   layout-checks-detector     PASS           5  floorplan and scan check passed, route check passed in func, bist and shift mode
   layout-checks-top          PASS           7  floorplan and scan check passed, route check passed in func, bist and shift mode
   views                      PASS          18  29 views of commit a3e50dd1aefd4ae326e3bd811659b98e1bb69a7e, read-back check passed at msdd_detector and msdd_top

   21 steps: 21 passed, 0 failed, 0 not run
   MAKE SIGNOFF PASS

The top's whole run took 1,491 s against release 1.3's 1,001 s. The longer
bench and its larger build took the checks that simulate it from 507 to
1,093 s (``bench``), 998 to 1,488 s (``mutants``), 615 to 1,197 s
(``gatesim``) and 513 to 1,006 s (``coverage``), as ``report.json`` gives
them, all running side by side. With the extra bench the top catches 26 of
30 and 20 of 20, and survivors 3, 10, 13 and 28 stay, as in release 1.3.
Every proof of the mutant check ran under ``prlimit --cpu=20`` (and the
RAM-pin analyses under ``--cpu=21``), at ``patience = 10``.

Release runs
------------

Verdict lines::

   SIGNOFF PASS msdd_detector_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL msdd_top_metal_eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The detector took 539 s and the top 1,114 s at 8 cores. The detector's own
bench catches 26 of its 30 mutants (two proved equivalent, one set aside)
and 17 of 20 in control logic. The top's catches 25 of 30 (mutant 4 proved
equivalent) and 18 of 20 (mutant 100 proved equivalent). Its mutant check
took 1,112 s::

   FAIL  mutants      1 of 2 items passed, 1112 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Its survivors are 3, 10, 13, 23 and 28 over all modules and 92 and 110 in
control, as in releases 1.0 to 1.3. Every proof ran under
``prlimit --cpu=20`` here too. Both runs pass ``lock``, ``frozen``, ``goals``
and ``record`` (the top's 25 figures within 2% of ``runs/signoff.csv``), and
the top passes ``levels`` on the spare detector's whole run of step 1.

CI
--

``.ci/run`` at ``3a9ed9a``, in a fresh clone with an empty ``HOME`` and alone
on the machine, failed in 1,897 s on ``check-ir-bist`` alone: the top's
``$detector_report`` variable now stands in the included layout file, which
the IR check did not read, so CI's BIST-mode run of the top asked for the
whole-run detector report that CI never writes. The metal ECO's function
checks took 1,727 s in one lane there. ``7ee53fd`` makes the IR check read
the included files and ``158b70b`` splits the top's function checks into a
mutants half and a bench and coverage half in two lanes. CI then passed at
``158b70b`` in 1,444 s, 26 steps (``checks/ci.rst``). The release run's own
``ir-bist`` step had passed, because ``make signoff`` writes the whole run.

Tests of the new bench
----------------------

All main runs pass in the whole sign-off's ``bench`` and ``gatesim`` (the
synthesised and the routed netlist, from three random starts and all ones),
and the extra bench's thirteen runs pass in its ``mutants`` run. The checks
that the new cases and checkers were seen failing on, the scratch copies of
the RTL and the faults in them, are in ``runs/mutants_release.rst`` and in
the patched ``tb/README.rst``. ``make check-index-proof`` and its self-test
are part of CI.

Open
----

- The metal ECO top's release bar on mutants, 25 of 30 against 26, with a
  ``tool:`` reason in ``signoff/pending``: the command's mutant proofs keep
  their 20 s limit whatever ``patience`` says, and stayed undecided for
  survivors 3, 13, 23 and 28, which this project's checks show leaving
  every port unchanged.
- The new state checkers bind to RTL modules and so do nothing in the
  sign-off's flat mutant runs.
- The detector's ``rtl`` check leaves 229 of 11,355 compare points to random
  simulation, as in release 1.3.
- Density rules and metal fill were not run, and current density was not
  judged.
