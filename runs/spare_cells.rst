Spare cells in both levels
=========================

Decided: release 1.2 is release 1.1 with spare modules added to the routed
detector and to the routed ECO top, so that a later fix of a few gates
changes metal and vias alone. Every released cell, wire and pin is kept, and
nothing functional changes. The figures below come from the whole sign-off
runs of both spare levels in the working tree at ``0c2e897`` unless a line
names another run. The release 1.2 run at ``78c7d93`` (``release_1_2``)
rebuilt both spare levels with the same ``final.def`` byte for byte and gave
the same sign-off figures.

The plan
--------

The plan is in the floorplan chapter, section Spare cells. A module holds
21 cells (293.9 um2): two ``sdfrbpq_1``, a ``mux2_1``, an ``xor2_1``, an
``xnor2_1``, an ``a22oi_1``, an ``o21ai_1``, an ``a21oi_1``, two each of
``nand2_1``, ``nor2_1`` and ``inv_1``, a ``buf_1`` and six ``tielo``. Every
input is tied low, the spare flops' clock, reset, D, scan enable and scan in
included, and every output is open. ``flow/spare_plan.py`` covers every
register within 175 um with module centres where the released layout has
free runs of sites, away from SRAM halos and narrow channels::

    spare plan: 3639 registers, 29135 cells, 3 macros
    spare plan: 28 modules cover all 3639 registers within 175 um
    spare plan: 2310 registers, 12126 cells, 12 macros
    spare plan: 32 modules cover all 2310 registers within 175 um

The goals of both sign-off configurations were set from these counts before
the whole runs: ``cells_added`` exactly 588 and 672, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` at most the 168
and 192 tie nets, and setup and hold no more than 10 ps below the release's,
since the spares join no released net and only the coupling of the new tie
wires can move a path.

How the spares are added
------------------------

``flow/spares.tcl`` works on the released ``final.odb`` of each level. It
locks every released cell and removes the fillers. It then places each cell
of a module at the free site nearest the module centre whose Metal1 meets no
released wire (grown by 0.3 um) and whose input pins each keep a Metal2 track
with no released Metal2 within 0.35 um. The tie cell of each group goes
beside the cells it holds. The fillers are put back.

The router moves wires that are already in the design to make way for new
ones, so the tie nets are not routed in the level's own database. A scratch
copy keeps only the tie nets. Every released wire within 20 um of a module
becomes an obstruction and its net is removed. The router routes the tie
nets there on Metal2 to Metal4, and ``flow/spare_merge.tcl`` encodes their
routes into the placed database and checks it::

    spares: 28 modules, 168 tie nets, placed database written
    spares: scratch copy keeps 168 tie nets, 29356 nets removed, 189726 obstructions
    [INFO DRT-9903] check_drc: 0 violations.

Earlier tries of the stage on the detector failed, and each changed the next:

- Searched within 40 by 60 um of a centre, dense rows left no free site for
  a flop. The search now spans 80 by 120 um, and the plan takes only centres
  with free runs of 18 um near them.
- ``read_def -incremental`` read the scratch copy's routes but created no
  wire, so the merge encodes them itself.
- With the released Metal2 not looked at, the scratch route left 257
  violations, shorts where a via onto a spare pin met a released wire.
- Released wires copied into one special net instead of obstructions shut
  137 spare pins in (DRT-0073), after 12 minutes.
- A pin check that skipped the flops' clock pins (of type CLOCK) and Metal1
  pieces too small for a via left 4 to 18 shorts in the merged level.

The sign-off command counts the spare flops as added registers in ``logic``
and ``clock_tree``. They are the only ``except`` of ``[frozen]``
(``spare_*_flop*``), with the reason that they join no clock net and hold no
state. The ``rtl``, ``equiv``, ``structure``, ``clocks`` and ``constrained``
checks pass with no table for the spares: a partial run of the detector's
configuration before the whole runs showed it, so none was added.

Before and after
----------------

Release figures are those of the release 1.1 run at ``398ef35``; TNS is 0 in
every mode and corner of every run.

.. list-table:: Detector (``msdd_detector`` at release 1.1, ``msdd_detector_spares``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - With spares
   * - placed cells
     - 29,135
     - 29,723
   * - spare cells by kind
     - none
     - 56 ``sdfrbpq_1``, 56 each of ``nand2_1``, ``nor2_1`` and ``inv_1``,
       28 each of ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``a22oi_1``,
       ``o21ai_1``, ``a21oi_1`` and ``buf_1``, 168 ``tielo``
   * - standard-cell area
     - 470,889 um2
     - 479,120 um2 (spares 8,230 um2, 1.72%)
   * - utilization, macros included
     - 64.18%
     - 65.07%
   * - farthest register from a spare module
     - none
     - 179.6 um
   * - setup WNS, slow / typical / fast (func and bist)
     - +0.470 / +1.984 / +2.297 ns
     - +0.471 / +1.983 / +2.296 ns
   * - setup WNS, slow / typical / fast (shift)
     - +7.968 / +9.556 / +10.459 ns
     - +7.967 / +9.555 / +10.459 ns
   * - hold WNS, slow / typical / fast (func and bist)
     - +0.368 / +0.230 / +0.130 ns
     - +0.368 / +0.230 / +0.130 ns
   * - hold WNS, fast (shift)
     - +0.130 ns
     - +0.130 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - DRC (deck), antennas (``check_antennas``)
     - 0, 0
     - 0, 0
   * - IR drop, ``func`` / BIST
     - 0.0697% / 0.0809%
     - 0.0697% / 0.0809%
   * - power, typical, ``func`` workload
     - 46.789 mW, leakage 6.20 uW
     - 46.796 mW, leakage 6.29 uW

.. list-table:: Top (``msdd_top_eco`` at release 1.1, ``msdd_top_spares``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - With spares
   * - placed cells
     - 12,126
     - 12,798
   * - spare cells by kind
     - none
     - 64 ``sdfrbpq_1``, 64 each of ``nand2_1``, ``nor2_1`` and ``inv_1``,
       32 each of ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``a22oi_1``,
       ``o21ai_1``, ``a21oi_1`` and ``buf_1``, 192 ``tielo``
   * - standard-cell area
     - 239,002 um2
     - 248,408 um2 (spares 9,406 um2, 3.79%)
   * - utilization, macros and instances included
     - 75.65%
     - 75.81%
   * - farthest register from a spare module
     - none
     - 184.6 um
   * - setup WNS, slow / typical / fast (func and bist)
     - +0.759 / +1.752 / +2.313 ns
     - +0.759 / +1.752 / +2.313 ns
   * - setup WNS, slow / typical / fast (shift)
     - +1.164 / +2.222 / +2.826 ns
     - +1.163 / +2.222 / +2.826 ns
   * - hold WNS, slow / typical / fast (func and bist)
     - +0.372 / +0.215 / +0.119 ns
     - +0.372 / +0.215 / +0.119 ns
   * - hold WNS, fast (shift)
     - +0.119 ns
     - +0.119 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - DRC (deck), antennas (``check_antennas``, strict deck on the merged GDS)
     - 0, 0, 0 markers
     - 0, 0, 0 markers
   * - IR drop, ``func`` / BIST
     - 0.6468% / 0.3261%
     - 0.6468% / 0.3261%
   * - power, typical, ``func`` workload
     - 206.784 mW, leakage 3.86 uW
     - 206.813 mW, leakage 3.95 uW
   * - flat timing, Liberty 0.1.3 / 0.1.4
     - setup +0.470 / +0.219 ns, hold +0.100 / +0.074 ns
     - setup +0.468 / +0.220 ns, hold +0.100 / +0.074 ns

The ``[frozen]`` lines of both whole runs::

   msdd_detector_spares: ports 0 changes, pins 0, pin_order 0, outline 0, placement 0, clock_tree 0, logic 0
   msdd_detector_spares: cells_added 588, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 168
   msdd_top_spares: ports 0 changes, pins 0, pin_order 0, outline 0, placement 0, clock_tree 0, logic 0
   msdd_top_spares: cells_added 672, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 192

Both verdicts::

   SIGNOFF PASS msdd_detector_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS msdd_top_spares: 31 passed; not applicable: rebuilt, faults, record

The ``record`` check was not applicable because these runs wrote the spare
levels' rows of ``runs/signoff.csv`` (``--record``). The BIST-mode IR drop and
the flat timing of the spare levels come from ``make signoff`` with
``SIGNOFF_STEPS`` on the same layouts.

The detector's abstract LEF equals release 1.0's byte for byte, so the top
needed no change for it. Its Liberty models differ in 393 of 1,362 value
groups at the slow corner (393 typical, 394 fast): the largest change of an
arc is 2.3 ps (``bist_done`` rise, slow), and the ``area`` attribute is
1.06 um2 smaller (907,594.30 against 907,595.36 um2). The top was timed with
the spare detector's models.

What failed or went unchecked
-----------------------------

- The top's spare area is 3.79% of its standard-cell area, above the 2% of
  the plan's bar, because reaching every register in the top's long strips
  takes 32 modules. The top's bar is 4% and the record states the excess
  (4,438 um2).
- A spare cell's own timing is not checked beyond what sign-off times: a
  spare flop has no clock, and a spare gate drives nothing.
- The spare flops and gates are not in the mutant draw or the benches, since
  they hold no function. The spare top's release bar on mutants stays open:
  with its own bench alone (the patched bench without the extra checkers) it
  catches 25 of the 30 drawn mutants, one short of 26, and 18 of 20 in
  control logic. The draw and its survivors (3, 10, 13, 23, 28) are those of
  releases 1.0 and 1.1, and none lies in a spare cell.
- The detector's RTL check left 238 of 11,355 compare points to its random
  runs in the spare detector's whole run, the 229 of the release 1.1 runs and
  9 low bits of ``branch_2`` and ``difference_*_5``, which release 1.0's run
  also listed. No check proves these registers one by one.
- The first ``make signoff`` of the project checks on the spare levels (at
  ``c2cf4c3``, with ``SIGNOFF_STEPS``) failed flat timing on both Liberty
  revisions: the check counted the 1,728 open outputs of spare cells as
  drivers without parasitics. They are now counted apart, and the check then
  passed with 0 other drivers unannotated. The same run failed the views on
  a stale GDS (next item).
- In the working tree the top's ``final.gds`` of the whole run was written
  before a second pass of the spare and final stages (after the spare
  detector's views joined the stage's stamp) rewrote ``final.def``. The
  sign-off's GDS checks found no shape of that DEF missing from the GDS and
  no cell different, and the views were taken after the GDS was written
  again. The release 1.2 run builds every level once from an empty folder.
- The spare modules near ``u_ingest.dropped`` could have carried 17 of
  release 1.1's 52 ECO cells kind for kind.
