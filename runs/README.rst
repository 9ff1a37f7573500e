Runs
====

Each row is a run that decided something. Slack is the worst over modes and
corners, in ns; hold is at the fast corner. A dash marks a figure that the run
did not produce. The records beside this file give the cause and fix.

``signoff.csv`` is generated: the sign-off command writes it when run with
``--record``, and later whole runs compare their figures against it. Its
``msdd_top`` rows are those of the release 1.0 run, its ``msdd_detector`` and
``msdd_top_eco`` rows those of the release 1.1 run at ``398ef35``, and its
``msdd_top_spares`` rows those of the whole runs of both spare levels at
``0c2e897`` (``spare_cells``), and its ``msdd_detector_spares`` and
``msdd_top_metal_eco`` rows those of the release 1.3 run at ``15bf266``, which
the release 1.3.1 run at ``a3e50dd`` recorded again unchanged, and its
``msdd_detector_lean`` and ``msdd_top_lean`` rows those of the release 1.4 run
at ``2287eae``, and its ``msdd_detector_r2`` and ``msdd_top_r2`` rows those of
the release 2.0 run at ``588e407``, and its ``msdd_top_r21``
rows those of the release 2.1 run at ``d522e64``, and its ``msdd_detector_r21``
and ``msdd_top_r22`` rows those of the release 2.2 run's whole runs at
``89fda80``, which wrote the detector's again over release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 8 8 8 8 8 16

   * - Run (record)
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - First synthesis, E = 2 (``synthesis_sizing``)
     - detector
     - synthesis
     - -0.89
     - -
     - -
     - -
     - -
     - 46,904 cells
   * - First synthesis, E = 1 (``synthesis_sizing``)
     - detector
     - synthesis
     - +0.04
     - -
     - -
     - -
     - -
     - 25,393 cells
   * - First synthesis (``synthesis_sizing``)
     - top
     - synthesis
     - -0.83
     - -10.0
     - -
     - -
     - -
     - 5,507 cells
   * - First placement, 2.7:1 (``floorplan_2to1``)
     - detector
     - placement
     - +0.313
     - 0
     - -0.58
     - -
     - -
     - 0.928 die
   * - First placement, 2.7:1 (``floorplan_2to1``)
     - top
     - placement
     - +0.147
     - 0
     - -0.58
     - -
     - -
     - 5.758 die
   * - Reshaped to 2:1, 47.5 um channels (``route_channels``)
     - detector
     - global route
     - -
     - -
     - -
     - 367
     - -
     - 0.950 die
   * - Reshaped to 2:1, 47.5 um channels (``route_channels``)
     - top
     - global route
     - -
     - -
     - -
     - 1,132
     - -
     - 5.906 die
   * - Final channels, routed (``clock_tree_signoff_timing``)
     - detector
     - sign-off timing
     - +0.309
     - 0
     - +0.078
     - 0
     - 0
     - 0.950 die
   * - Final channels, routed (``clock_tree_signoff_timing``)
     - top
     - sign-off timing
     - +0.624
     - 0
     - +0.068
     - 0
     - 0
     - 5.906 die
   * - Whole sign-off at ``a8f57b0`` (``signoff_first_whole``)
     - detector
     - sign-off
     - +0.309
     - 0
     - +0.078
     - 0
     - 0
     - 0.950 die
   * - Whole sign-off at ``a8f57b0`` (``signoff_first_whole``)
     - top
     - sign-off
     - +0.020
     - 0
     - +0.061
     - 0
     - 0
     - 5.906 die
   * - Whole sign-off at ``515509f`` and ``6e4e320`` (``signoff_second_whole``)
     - detector
     - sign-off
     - +0.309
     - 0
     - +0.078
     - 0
     - 0
     - 0.950 die
   * - Whole sign-off at ``515509f`` and ``6e4e320`` (``signoff_second_whole``)
     - top
     - sign-off
     - +0.020
     - 0
     - +0.061
     - 0
     - 0
     - 5.906 die
   * - Flat top, sign-off outputs of ``6e4e320`` (``flat_timing``)
     - both
     - flat timing
     - +0.021
     - 0
     - +0.047
     - -
     - -
     - -
   * - ECO trial, west-input delay cells off (``eco_west_inputs``)
     - top
     - ECO, flow figures
     - +0.073
     - 0
     - +0.082
     - -
     - 0
     - 5.906 die
   * - Top setup margin 0.2 ns, whole sign-off at ``39b350e`` (``signoff_top_margin``)
     - top
     - sign-off
     - +0.244
     - 0
     - +0.078
     - 0
     - 0
     - 5.906 die
   * - Flat top on the re-laid top (``flat_timing``)
     - both
     - flat timing
     - +0.244
     - 0
     - +0.035
     - -
     - -
     - -
   * - Whole sign-off of both levels at ``39edc21``, record compared (``signoff_top_margin``)
     - both
     - sign-off
     - +0.244
     - 0
     - +0.078
     - 0
     - 0
     - 0.950 and 5.906 die
   * - Liberty 0.1.3 in every step; flat top on 0.1.4 (``liberty_revision``)
     - both
     - flat timing
     - +0.219
     - 0
     - +0.074
     - -
     - -
     - -
   * - Stripe-end supply feed, ``func`` and BIST (``ir_feed``)
     - top
     - IR drop
     - -
     - -
     - -
     - -
     - -
     - 0.648% and 0.326%
   * - Own bench alone at the release count (``mutants_release``)
     - both
     - mutants
     - -
     - -
     - -
     - -
     - -
     - 26 and 25 of 30
   * - Rehearsal of make signoff at ``d7d63f3``, summary FAIL (``release_1_0``)
     - both
     - sign-off
     - +0.470
     - 0
     - +0.119
     - 0
     - 0
     - 0.950 and 5.906 die
   * - Release 1.0 at ``1da6201``, ``make signoff`` and ``--release`` (``release_1_0``)
     - both
     - sign-off
     - +0.470
     - 0
     - +0.119
     - 0
     - 0
     - 0.950 and 5.906 die
   * - ECO of the saturating drop count, flow's extraction (``eco_dropped_saturation``)
     - top
     - ECO
     - +0.830
     - 0
     - +0.132
     - 0
     - 0
     - 5.906 die
   * - Release 1.1 at ``398ef35``, ``make signoff`` and ``--release`` (``release_1_1``)
     - detector and ECO top
     - sign-off
     - +0.470
     - 0
     - +0.119
     - 0
     - 0
     - 0.950 and 5.906 die
   * - First start of the release 1.1 run at ``4401082``, stopped after 30 s (``release_1_1``)
     - detector
     - flow
     - -
     - -
     - -
     - -
     - -
     - -
   * - Whole sign-off of the ECO top in the working tree, stopped in DRC (``eco_dropped_saturation``)
     - top
     - sign-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - Spare stage on the detector, six tries in the working tree, the last clean (``spare_cells``)
     - detector
     - spares
     - -
     - -
     - -
     - -
     - 257 to 0
     - -
   * - Whole sign-off of both spare levels at ``0c2e897`` with ``--record`` (``spare_cells``)
     - spare detector and spare top
     - sign-off
     - +0.471
     - 0
     - +0.119
     - 0
     - 0
     - 0.950 and 5.906 die
   * - Spare top's mutants with its own bench alone (``spare_cells``)
     - top
     - sign-off
     - -
     - -
     - -
     - -
     - -
     - 25 of 30 caught
   * - Release 1.2 at ``78c7d93``, ``make signoff`` and ``--release`` (``release_1_2``)
     - spare detector and spare top
     - sign-off
     - +0.471
     - 0
     - +0.119
     - 0
     - 0
     - 0.950 and 5.906 die
   * - Partial sign-off of the spare detector (structure, equiv, rtl, constrained, clocks, slack, frozen, goals), frozen failed on the 56 spare flops (``spare_cells``)
     - spare detector
     - sign-off
     - +0.471
     - 0
     - +0.130
     - -
     - -
     - -
   * - ``make signoff`` project steps on the working layouts at ``c2cf4c3``, flat timing failed on the spares' open outputs (``spare_cells``)
     - spare detector and spare top
     - checks
     - +0.468
     - 0
     - +0.100
     - -
     - -
     - -
   * - CI at ``78c7d93``, failed on ``check-ir-bist`` (``release_1_2``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``1cc22a6``, passed in 1,122 s (``release_1_2``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``1414ca1``, passed in 1,142 s (``release_1_2``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - Metal ECO stage on the spare top, four tries in the working tree, the last clean (``eco_access_error``)
     - top
     - metal ECO
     - -
     - -
     - -
     - -
     - 1 to 0
     - -
   * - Partial sign-off of the metal ECO top in the working tree, every group but the bench's; ``lvs`` could not vouch for a rewritten spare detector GDS, stopped in DRC (``eco_access_error``)
     - top
     - sign-off
     - +0.759
     - 0
     - +0.119
     - -
     - -
     - -
   * - First release 1.3 run at ``15bf266``, started without ``--record`` and stopped after 5 minutes, in the flows (``release_1_3``)
     - all levels
     - flows
     - -
     - -
     - -
     - -
     - -
     - -
   * - Release 1.3 at ``15bf266``, ``make signoff`` with ``--record`` and ``--release`` (``release_1_3``)
     - spare detector and metal ECO top
     - sign-off
     - +0.471
     - 0
     - +0.119
     - 0
     - 0
     - 0.950 and 5.906 die
   * - CI at ``2ee894a``, passed in 1,200 s (``release_1_3``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``4b304d1``, after the shared scratch routing, passed in 1,181 s (``release_1_3``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - Mutant check of release 1.3's top, main bench alone and with the extra bench, at ``2a96096`` (``mutants_release``)
     - metal ECO top
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - Mutant check at ``patience`` 30 and 10, main bench alone (``mutants_release``)
     - metal ECO top
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - Mutant check of release 1.3.1's bench, main bench alone (``mutants_release``)
     - metal ECO top
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - Release 1.3.1 at ``a3e50dd``, ``make signoff`` with ``--record`` and ``--release`` (``release_1_3_1``)
     - spare detector and metal ECO top
     - sign-off
     - +0.471
     - 0
     - +0.119
     - 0
     - 0
     - 0.950 and 5.906 die
   * - CI at ``3a9ed9a``, failed in 1,897 s on the BIST-mode IR check (``release_1_3_1``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``158b70b``, after the IR check mend and the split of the top's function checks, passed in 1,444 s (``release_1_3_1``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - Area table of release 1.3.1's routed spare detector, ``make area-table`` at ``9ddcc3a`` (``area_recovery``)
     - spare detector
     - analysis
     - +0.527
     - 0
     - +0.125
     - -
     - -
     - 0.606 (65.1%)
   * - Lean detector, attempt 1: placement leaves buffering to the repairs, setup on both Liberty revisions at 0.1 ns (``area_recovery``)
     - lean detector
     - clock tree
     - +0.311
     - 0
     - +0.100
     - -
     - -
     - 0.609 (65.3%)
   * - Lean detector, attempt 2: slack past the target to area, 0.08 ns on extracted wires (``area_recovery``)
     - lean detector, no spares
     - routed
     - +0.103
     - 0
     - +0.138
     - 0
     - 0
     - 0.592 (63.5%)
   * - Lean detector, attempt 3 at ``d33d0b7``: as 2, synthesis at high effort, hold at 0.05 ns (``area_recovery``)
     - lean detector, no spares
     - routed
     - +0.259
     - 0
     - +0.082
     - 0
     - 0
     - 0.586 (62.9%)
   * - Whole sign-off of the lean detector at ``cffc63e`` with spares, no ``--record`` (``area_recovery``)
     - lean detector
     - sign-off
     - +0.416
     - 0
     - +0.092
     - -
     - 0
     - 0.594 (63.7%)
   * - Release 1.4 run at ``fe1e655``, stopped in ``make signoff``: no flow step for the lean detector's base level (``release_1_4``)
     - all levels
     - flows
     - -
     - -
     - -
     - -
     - -
     - -
   * - Release 1.4 run at ``edd8ece``: ``make signoff`` FAIL after 3,175 s, flat timing on Liberty 0.1.4 at hold -0.026 ns (``release_1_4``)
     - lean detector and top
     - sign-off
     - +0.416
     - 0
     - -0.026
     - 0
     - 0
     - 0.594 (63.7%)
   * - Input hold ECO on the lean detector, sign-off timing of both levels and flat timing in the working tree at ``2287eae`` (``area_recovery``)
     - lean detector and top
     - sign-off timing
     - +0.193
     - 0
     - +0.075
     - -
     - -
     - 0.594 (63.8%)
   * - Release 1.4 at ``2287eae``, ``make signoff`` with ``--record`` and ``--release`` (``release_1_4``)
     - lean detector and lean top
     - sign-off
     - +0.416
     - 0
     - +0.092
     - 0
     - 0
     - 0.950 and 5.906 die; detector 0.594 (63.8%)
   * - CI at ``b3320fb`` (release 1.4), passed in 1,574 s, 28 steps (``release_1_4``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``55caaf6``, after the review mends, passed in 1,538 s, 28 steps (``release_1_4``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - Fold at ``7c8d23b``: release 1.4's levels rebuilt in the working build, ``final.def`` and ``final.v`` byte for byte (``release_2_0``)
     - release 1.4's levels
     - flows
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``63a3dfe`` (the fold's state, release 1.4), passed in 1,809 s, 29 steps, not alone on the machine (``release_2_0``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``make signoff RELEASE=1.4`` at ``63a3dfe``, MAKE SIGNOFF PASS, 24 steps, layouts byte for byte (``release_2_0``)
     - lean detector and lean top
     - sign-off
     - +0.416
     - 0
     - +0.092
     - 0
     - 0
     - 0.950 and 5.906 die; detector 0.594 (63.8%)
   * - Trial route of ``msdd_detector_r2`` on release 2.0's outline, the spare stage stopped on two tie-route shorts (``release_2_0``)
     - release 2.0's detector
     - spares
     - -
     - -
     - -
     - -
     - 2 shorts
     - -
   * - ``msdd_detector_r2`` with ``SPARE_VIA_ROOM`` 0.6 at ``37e6b29``, the flow's own timing (``release_2_0``)
     - release 2.0's detector
     - routed
     - +0.117 (0.1.4)
     - 0
     - +0.082
     - -
     - 0
     - 0.595 (61.1%)
   * - Whole sign-off of ``msdd_detector_r2``, configuration of ``37e6b29``: FAIL on mutants (the state checker's count with no mutant on) and record (``release_2_0``)
     - release 2.0's detector
     - sign-off
     - +0.315
     - 0
     - +0.069
     - 0
     - 0
     - 0.595 (61.1%)
   * - Whole sign-off of ``msdd_top_r2`` with ``--record``, configuration of ``37e6b29``: FAIL on levels alone (the detector's failed run above) (``release_2_0``)
     - release 2.0's top
     - sign-off
     - +0.298
     - 0
     - +0.110
     - 0
     - 0
     - 6.130 die
   * - Release 2.0 at ``588e407``, ``make signoff`` with ``--record`` (MAKE SIGNOFF PASS, 19 steps, 3,929 s), ``--release`` (detector PASS, top FAIL on mutants alone) and ``make signoff RELEASE=1.4`` (MAKE SIGNOFF PASS, 24 steps, byte for byte) (``release_2_0``)
     - release 2.0's detector and top
     - sign-off
     - +0.298
     - 0
     - +0.069
     - 0
     - 0
     - 0.993 and 6.130 die; detector 0.595 (61.1%)
   * - CI at ``b7d1fc9`` (release 2.0), passed in 2,048 s, 33 steps, beside the release run's last checks for 14 minutes (``release_2_0``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - Idle power of ``msdd_detector_r2`` with ``-D power_from=35500``: ERROR, the time read as a figure name; the idle window moved into its own configurations (``power_recovery``)
     - release 2.0's detector
     - power
     - -
     - -
     - -
     - -
     - -
     - -
   * - First synthesis of ``msdd_detector_r21_base`` on the functional constraints: no clock gate ("no enable can be taken"), the reset's exceptions; synthesis constraints without them gave 99 gates (``release_2_1``)
     - release 2.1's detector
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
   * - Whole sign-off of ``msdd_detector_r21`` at ``bb01664``: FAIL on record alone, power 40.17 mW (``release_2_1``, ``power_recovery``)
     - release 2.1's detector
     - sign-off
     - +0.378
     - 0
     - +0.078
     - 2 at global route
     - 0
     - 0.588 (60.3%)
   * - Whole sign-off of ``msdd_top_r21`` at ``ba2d81c``'s sources: FAIL on levels and record alone, power 173.16 mW (``release_2_1``)
     - release 2.1's top
     - sign-off
     - +0.516
     - 0
     - +0.129
     - 0
     - 0
     - 6.130 die
   * - ``make power`` at ``RELEASE=2.0`` and ``2.1``: idle 10.12 to 4.40 mW (detector), 60.47 to 29.88 mW (top) (``power_recovery``)
     - both releases' detectors and tops
     - power
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``ba2d81c`` (release 2.1), alone, passed in 1,549 s, 40 steps (``release_2_1``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - Release 2.1 at ``d522e64``, ``make signoff`` with ``--record`` (20 steps, every step exit 0, 4,591 s; MAKE SIGNOFF PASS after the summary's power judge was fixed at ``1005889``), ``--release`` (detector PASS, top FAIL on mutants alone) and ``make signoff RELEASE=2.0`` (MAKE SIGNOFF PASS, 19 steps, 3,655 s, byte for byte) (``release_2_1``)
     - release 2.1's detector and top
     - sign-off
     - +0.378
     - 0
     - +0.078
     - 0
     - 0
     - 0.993 and 6.130 die; detector 0.588 (60.3%)
   * - CI at ``1f38c7d`` (release 2.1, the summary's power judge mended), alone, passed in 1,485 s, 40 steps (``release_2_1``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``bb96a22`` (release 2.1), on a full disk: failed after 269 s, "No space left on device" in many steps (``release_2_1``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - Mutant checks of ``msdd_top_r21``, ``msdd_top_r2``, ``msdd_top_metal_eco`` and ``msdd_top_lean`` run again at ``2f9a5cd`` (``--only mutants``): 25 of 30 and 18 of 20 by the design's own bench at each, every proof under ``prlimit --cpu=20`` or ``21`` (``release_2_1``)
     - the four tops
     - function
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``40c60a3`` (release 2.1, free-space check), alone, passed in 1,372 s, 40 steps, at most 9.4 GiB in ``build/`` (``release_2_1``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``make check-bist-hold-proof`` and its self-test at ``eadba3f``: release 2.1's BIST hold proved equal to its request (3 s, induction length 3), self-test's spoiled BIST fails from reset (``mutants_release``)
     - release 2.1's top
     - function
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``7b38cb7`` (release 2.1, BIST hold proof in the detector lane), alone, passed in 1,489 s, 42 steps, at most 9.4 GiB in ``build/`` (``release_2_1``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``make check-burst-desc-proof`` and its self-test at ``d4ca8a6``: the buffer's descriptor proved equal to ``burst_desc`` through a burst's search and rerun (2 s, induction length 1), self-test's spoiled buffer fails from reset; a header after a wait in ``TRACE_WAIT`` not covered (``mutants_release``)
     - release 2.1's detector
     - function
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``ccc8b7a`` (release 2.1), alone, passed in 1,506 s, 44 steps, with the descriptor proof, at most 9.4 GiB in ``build/`` (``release_2_1``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``74a080e`` (release 2.1), alone, passed in 1,426 s, 44 steps, the BIST hold proof cutting every signal of the crossing, at most 9.4 GiB in ``build/`` (``release_2_1``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI at ``847b3e3`` (release 2.1, the proof checks on one helper), alone, passed in 1,405 s, 44 steps, at most 9.4 GiB in ``build/`` (``release_2_1``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - Locked bench on the first two states of the reset crossing in the working build: ``bist_traffic`` and ``resets_commit``, then ``access_error``, failed; the last state passes 16 of 16 (``release_2_2``)
     - release 2.2's top
     - function
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``msdd_top_r22_base`` with release 2.1's settings: ``bist_done`` into ``u_mode.hold`` short, the repair stopped on its price of area; three ECO rounds gained nothing (``release_2_2``)
     - release 2.2's top
     - flow
     - -0.463
     - -0.463
     - +0.120
     - 0
     - 0
     - 6.130 die
   * - The same with the repair's period weight, on the last crossing: the west inputs into a queue slot, +0.213 ns on global routes and -0.017 ns extracted (``release_2_2``)
     - release 2.2's top
     - flow
     - +0.059
     - 0
     - +0.122
     - 0
     - 0
     - 6.130 die
   * - The same with the ECO's setup margin and the raw reset's margin at the instances' pins; sign-off slack check +0.477 and +0.118 ns; flat +0.528 and +0.256 ns setup on Liberty 0.1.3 and 0.1.4 (``release_2_2``)
     - release 2.2's top
     - flow
     - +0.639
     - 0
     - +0.129
     - 0
     - 0
     - 6.130 die
   * - ``make check-reset-crossing-proof`` and its self-test at ``c5ecb79``: proved in 6 s (induction length 10), seven covers; release 2.1's crossing fails all three properties (``release_2_2``)
     - release 2.2's top
     - function
     - -
     - -
     - -
     - -
     - -
     - -
   * - Whole sign-off of ``msdd_detector_r21`` in the working build on release 2.2's RTL: FAIL on record alone, the bench's two start times 20 ns earlier than release 2.1's rows (``release_2_2``)
     - detector
     - sign-off
     - +0.378
     - 0
     - +0.078
     - 0
     - 0
     - 0.993 die
   * - CI at ``21371fa`` (release 2.2), beside the release run: failed in 3,025 s on ``check-unit-equiv`` and its self-test alone, which read the tracked RTL as release 2.1's; mended at ``4c6b0fa`` (``release_2_2``)
     - all levels
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
   * - Release 2.2 run at ``7b55364``, ``make signoff`` with ``--record``: detector SIGNOFF PASS (1,765 s), top SIGNOFF PASS (1,624 s), flat timing on Liberty 0.1.4 FAIL on hold (-0.022 ns, ``scan_in[44]`` into ``u_det3``), stopped in ``ir-bist`` (``release_2_2``)
     - release 2.2's detector and top
     - sign-off
     - +0.378
     - 0
     - +0.078
     - 0
     - 0
     - 0.993 and 6.130 die
   * - Release 2.2 run, the top's steps again at ``89fda80`` (core scan inputs repaired 0.1 ns tighter for hold): flows byte for byte with the working build, spare, scan, four-state, netlist BIST and both flat steps PASS (+0.221 and +0.022 ns on Liberty 0.1.4); the top's whole run FAIL on DRC, LVS and levels alone (the rebuilt detector GDS unjudged); both whole runs again: detector PASS, top SIGNOFF PASS; idle power 50.6% of release 2.0's by make power in the working build (FAIL) (``release_2_2``)
     - release 2.2's top
     - sign-off
     - +0.565
     - 0
     - +0.119
     - 0
     - 0
     - 6.130 die
   * - Probe of a held ``COMMIT`` with ``rst_n`` falling in its hold, at ``cc704d4``, 640 cases at ``pclk`` 6.6 to 100 ns: served when it acts at the first or second ``pclk`` edge after the fall, refused at the third, as the Resets table says (``held_commit_reset``)
     - top RTL
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
