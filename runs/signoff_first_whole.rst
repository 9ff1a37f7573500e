First whole sign-off of both levels
===================================

The sign-off command ran whole on the detector and then on the top, one at a
time at 6 cores, on the layouts that ``make ci`` built at commit ``a8f57b0``.
The detector took 17 minutes and the top 20. Every physical, timing and
logic check passed at both levels. Both levels fail on mutants, the detector
also on coverage, and the top's ``levels`` check fails because the detector's
run does. Neither run had a committed row in ``runs/signoff.csv``, so
``record`` could not compare.

Detector (``signoff/msdd_detector.toml``)::

  PASS  lvs          11 of 11 items passed, 384 s
  PASS  slack        60 of 60 items passed, 419 s
  PASS  drc          3 of 3 items passed, 765 s
  PASS  ir           2 of 2 items passed, 768 s
  FAIL  coverage     2 of 3 items passed, 469 s
        fail branches: 88.176 % (at least 90), 440 of 499 covered; not rtl/msdd_bist.sv:78 (else), rtl/msdd_sine_table.sv:101 (case), ...
  FAIL  mutants      1 of 2 items passed, 1019 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
  SIGNOFF FAIL msdd_detector (not signed off): 26 passed; failed: coverage, mutants, record

Top (``signoff/msdd_top.toml``)::

  PASS  slack        69 of 69 items passed, 420 s
  PASS  lvs          11 of 11 items passed, 443 s
  PASS  drc          3 of 3 items passed, 1004 s
  FAIL  mutants      1 of 2 items passed, 1173 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  FAIL  levels       0 of 1 items passed, 0 s
        fail msdd_detector: build/signoff/msdd_detector/report.json says FAIL
  SIGNOFF FAIL msdd_top (not signed off): 28 passed; failed: mutants, levels, record

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``msdd_detector``
     - ``msdd_top``
   * - setup slack, worst mode and corner
     - +0.309 ns
     - +0.020 ns
   * - hold slack, worst mode and corner
     - +0.078 ns
     - +0.061 ns
   * - clock latency, skew
     - 1.182 ns, 0.085 ns
     - 2.022 ns, 0.317 ns
   * - port skew
     - 0.029 ns
     - 0.173 ns
   * - placed cells, utilization
     - 29,017, 63.7%
     - 11,583, 75.5% (instances counted as macros)
   * - power (functional workload), IR drop
     - 45.6 mW, 0.06%
     - 202.0 mW (182.5 mW in macros), 0.08%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - bench
     - 58,336 bursts/s, latency 10,819 cycles
     - the same, latency margin 173 cycles

The coverage miss comes from the sine table: each Doppler grid of the vectors
visits the same phase indices whatever the burst, so about 60 table entries
are never read. A third vector set whose grid reaches every index is the fix.
The mutant survivors change nothing that the bench's ports show in its runs
so far. Both are test gaps, and the RTL is not changed to remove a mutant.

Not checked by these runs: IR drop in BIST mode with all 20 macros active
(the power workload is the functional one), density rules (the kit's
density deck was not enabled), the strict antenna deck on the merged top GDS,
and flat timing across both levels, which the project's own
``make check-flat-timing`` covers. The IR figures come from supplies fed over
every TopMetal1 pin shape of the detector and every TopMetal2 strap of the
top, so they are lower bounds on what a package feed gives.
