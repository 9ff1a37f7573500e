Top re-laid with a setup margin of 0.2 ns
=========================================

Cause
-----

In the second whole run (``runs/signoff_second_whole.rst``) the top met
setup by only +0.020 ns, on the west inputs into the queue's write registers,
while the flow's own extraction read +0.115 ns for the same layout. The flow
repaired setup with a margin of 0.05 ns, less than that gap of 0.095 ns, so it
left these paths alone. The ECO trial of ``runs/eco_west_inputs.rst`` did not
help.

Change and result
-----------------

``SETUP_MARGIN`` of the top went from 0.05 to 0.2 ns (``39b350e``); nothing
else changed, and the detector was not laid out again. The flow took 34 s
for the top.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - margin 0.05 ns (``6e4e320``)
     - margin 0.2 ns (``39b350e``)
   * - flow, routed: setup slow, hold fast
     - +0.115 ns, +0.075 ns
     - +0.325 ns, +0.089 ns
   * - sign-off: setup, hold (worst mode and corner)
     - +0.020 ns, +0.061 ns
     - +0.244 ns, +0.078 ns
   * - flat timing: setup, hold
     - +0.021 ns, +0.047 ns
     - +0.244 ns, +0.035 ns
   * - flat timing with Liberty 0.1.4: setup, hold
     - -0.091 ns, -0.017 ns
     - +0.086 ns, -0.029 ns
   * - cell area, wire length (sign-off)
     - 0.2323 mm2, 1.381 m
     - 0.2315 mm2, 1.367 m
   * - power, IR drop (functional)
     - 202.4 mW, 0.079%
     - 202.4 mW, 0.079%

The top's whole sign-off run at ``39b350e``, with ``--record``, took about 18
minutes at 8 cores and ended in SIGNOFF PASS; ``record`` wrote the new
figures and compared none. The verdicts::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  structure    7 of 7 items passed, 6 s
  PASS  crossings    11 of 11 items passed, 38 s
  PASS  antenna      1 of 1 items passed, 157 s
  PASS  placement    3 of 3 items passed, 159 s
  PASS  grid         7 of 7 items passed, 188 s
  PASS  parasitics   3 of 3 items passed, 210 s
  PASS  electrical   28 of 28 items passed, 211 s
  PASS  slack        69 of 69 items passed, 211 s
  PASS  corners      15 of 15 items passed, 211 s
  PASS  equiv        6 of 6 items passed, 314 s
  PASS  clocks       24 of 24 items passed, 341 s
  PASS  constrained  26 of 26 items passed, 341 s
  PASS  exceptions   3 of 3 items passed, 341 s
  PASS  sdc          30 of 30 items passed, 342 s
  PASS  routing      6 of 6 items passed, 354 s
  PASS  coverage     3 of 3 items passed, 423 s
  PASS  lvs          11 of 11 items passed, 423 s
  PASS  power        4 of 4 items passed, 426 s
  PASS  macros       11 of 11 items passed, 430 s
  PASS  bench        14 of 14 items passed, 451 s
  PASS  rtl          6 of 6 items passed, 516 s
  PASS  gatesim      20 of 20 items passed, 527 s
  PASS  ir           2 of 2 items passed, 530 s
  PASS  mutants      2 of 2 items passed, 986 s
  PASS  drc          3 of 3 items passed, 1087 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS msdd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks on the re-laid top: ``make check-ir-bist`` passes
(detector 21.8 mW and 0.070%, top 143.4 mW and 0.077%), ``make
check-antenna-strict`` finds no marker on the merged GDS (579 s), and flat
timing passes in every mode (``runs/flat_timing.rst``).

Both levels were then run whole again at ``39edc21``, the commit that
committed these figures, without ``--record``: the detector in 21 minutes and
the top in 20, at 6 cores beside a CI run. Both ended in SIGNOFF PASS, with
``record`` comparing every figure (23 and 24 items) within 2%.
