Second whole sign-off of both levels
====================================

The sign-off command ran whole on the detector and then on the top, one at a
time at 6 cores, on the layouts that the flow builds from commit ``ba2c247``
(the layouts are unchanged since ``a8f57b0``; the bench prints the power
windows from ``515509f``). The detector's run at ``515509f`` took 17 minutes,
wrote its figures with ``--record`` and ended in SIGNOFF PASS. The top's run
with ``--record`` at the same commit passed every check but ``levels`` and
``record``, which failed only because their rows in ``signoff/pending`` no
longer covered a miss; with the rows removed, the top's run at ``6e4e320``
took 18 minutes and ended in SIGNOFF PASS, with ``record`` comparing every
figure against ``runs/signoff.csv``.

Detector (``signoff/msdd_detector.toml``, ``515509f``), the verdicts::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    6 of 6 items passed, 16 s
  PASS  grid         7 of 7 items passed, 164 s
  PASS  lvs          11 of 11 items passed, 201 s
  PASS  equiv        6 of 6 items passed, 260 s
  PASS  placement    3 of 3 items passed, 261 s
  PASS  antenna      1 of 1 items passed, 470 s
  PASS  routing      6 of 6 items passed, 513 s
  PASS  crossings    6 of 6 items passed, 529 s
  PASS  parasitics   3 of 3 items passed, 551 s
  PASS  corners      15 of 15 items passed, 551 s
  PASS  electrical   28 of 28 items passed, 551 s
  PASS  slack        60 of 60 items passed, 551 s
  PASS  macros       11 of 11 items passed, 614 s
  PASS  coverage     3 of 3 items passed, 634 s
  PASS  bench        13 of 13 items passed, 645 s
  PASS  power        3 of 3 items passed, 646 s
  PASS  rtl          7 of 7 items passed, 671 s
  PASS  constrained  26 of 26 items passed, 693 s
  PASS  clocks       15 of 15 items passed, 693 s
  PASS  exceptions   3 of 3 items passed, 693 s
  PASS  sdc          29 of 29 items passed, 693 s
  PASS  ir           2 of 2 items passed, 695 s
  PASS  drc          3 of 3 items passed, 772 s
  PASS  gatesim      20 of 20 items passed, 779 s
  PASS  mutants      2 of 2 items passed, 1061 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS msdd_detector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top (``signoff/msdd_top.toml``, ``6e4e320``), the verdicts::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  structure    7 of 7 items passed, 6 s
  PASS  placement    3 of 3 items passed, 31 s
  PASS  antenna      1 of 1 items passed, 87 s
  PASS  crossings    11 of 11 items passed, 93 s
  PASS  equiv        6 of 6 items passed, 192 s
  PASS  lvs          11 of 11 items passed, 343 s
  PASS  parasitics   3 of 3 items passed, 392 s
  PASS  slack        69 of 69 items passed, 392 s
  PASS  electrical   28 of 28 items passed, 392 s
  PASS  corners      15 of 15 items passed, 393 s
  PASS  grid         7 of 7 items passed, 404 s
  PASS  routing      6 of 6 items passed, 428 s
  PASS  rtl          6 of 6 items passed, 451 s
  PASS  bench        14 of 14 items passed, 482 s
  PASS  power        4 of 4 items passed, 492 s
  PASS  coverage     3 of 3 items passed, 496 s
  PASS  constrained  26 of 26 items passed, 496 s
  PASS  clocks       24 of 24 items passed, 496 s
  PASS  exceptions   3 of 3 items passed, 497 s
  PASS  sdc          30 of 30 items passed, 497 s
  PASS  macros       11 of 11 items passed, 532 s
  PASS  ir           2 of 2 items passed, 645 s
  PASS  gatesim      20 of 20 items passed, 646 s
  PASS  drc          3 of 3 items passed, 839 s
  PASS  mutants      2 of 2 items passed, 1014 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS msdd_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``msdd_detector``
     - ``msdd_top``
   * - setup slack, worst mode and corner
     - +0.309 ns, ``u_buffer.search_select`` to ``u_buffer.sample_im[5]``
     - +0.020 ns, ``in_data[19]`` to the queue's write register
   * - hold slack, worst mode and corner
     - +0.078 ns
     - +0.061 ns, into a queue SRAM's address pin
   * - mean clock latency and port skew, slow corner
     - 1.182 ns, 0.029 ns
     - 2.022 ns, 0.173 ns
   * - clock-pin slew, typical corner
     - 56.0 ps (150 ps allowed)
     - 52.8 ps
   * - cells (buffers and ties aside), cell area
     - 24,952, 0.466 mm2
     - 5,133, 0.232 mm2 (instances as macros)
   * - power and IR drop, functional workload over its traffic
     - 45.7 mW, 0.056%
     - 202.4 mW (182.8 mW in macros and instances), 0.079%
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 20 of 20
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The mutant figures are those of the main bench and the ``+inside`` extra
bench together. By the design's own bench alone, which is what binds at a
release, both levels catch 83.3% (25 of 30) against the 85% bar, and the
detector's control mutants 85%. Density rules were not run (``decks.density``
is off, and the layouts carry no metal fill).

Checks of the project's own on the same layouts, with the scripts of the commits named:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Commit
     - Result
   * - ``make check-flat-timing``
     - ``a7d9173``
     - PASS in every mode: setup +0.021 ns, hold +0.047 ns
       (``runs/flat_timing.rst``)
   * - ``make check-ir-bist``
     - ``cd40740``
     - PASS: detector 21.8 mW and 0.070%, top 143.4 mW and 0.078%, the March
       on all 20 macros
   * - ``make check-antenna-strict``
     - ``cd40740``
     - PASS: no marker on the merged top GDS, 540 s
