Design review
=============

The plan was read before any design work by reviewers who had no part in it and
were given only the requirements and the plan. Each read worked concrete cases
through the plan and reported only faults it could show with a failing case.
A second read of the plan followed on the same terms (findings S1 to S6). The
plan and :doc:`interface` carry every fix below. Test names are runs of the
top-level testbench (``+test=NAME``) unless another bench is named.

First read
----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Dispatch to "the lowest-numbered instance with a free buffer" sends
       burst B into ``u_det0``'s second buffer while three instances are idle,
       so B's last bit leaves about 12,600 cycles after its last sample against
       6,896 allowed at E = 2.
     - High
     - Round-robin dispatch in arrival order: burst n goes to instance n mod 4.
       With equal burst times the instance in turn is always the first free.
     - ``uncontended`` (latency asserted per burst), the dispatch order
       probe on every detector port in the ``+inside`` runs of the extra
       bench, the locked latency goal
   * - R2
     - Subtracting the best state metric each step leaves every hypothesis's
       best final metric at 0, so all 32 tie and hypothesis 0 wins.
     - High
     - Normalization amounts are summed per hypothesis outside the loop, and
       hypotheses are compared on that total.
     - ``doppler`` (offsets across the grid, bit-exact against the model),
       the normalization case in ``tests/cases``
   * - R3
     - A BIST start during a queue write raises ``A_BIST_EN`` with ``A_MEN`` = 1,
       ``in_ready`` stays high, and after the session March data goes east
       with valid descriptors.
     - High
     - A BIST start is a mode change: ``in_ready`` falls, bursts are discarded
       and counted, a granted result completes, and functional enables are
       low for a cycle before the BIST enable rises.
     - ``bist_traffic`` (start mid-burst, mid-dispatch, mid-search and
       mid-SEND)
   * - R4
     - Gating the SRAM clocks when idle swallows the guard cycles around a
       change of ``A_BIST_EN``.
     - Medium
     - SRAM clocks are never gated. Only idle engines are gated.
     - Guard assertion on all 20 macros in the ``+inside`` runs of the extra
       bench, netlist BIST simulation (``make check-bist-netlist``)
   * - R5
     - The Doppler delta is changed during pass 2, so the rerun uses another
       grid than the search, and base and delta written separately apply half
       and half.
     - Medium
     - The configuration moves as one set on one commit and one handshake,
       and each instance copies it when a search starts.
     - ``config``
   * - R6
     - Hold into the SRAM inputs at the slow corner (about 0.89 ns against a
       launch clock-to-output of 0.34 ns) fails by 44 ps with one delay cell.
     - Medium
     - Hold is budgeted from the slow-corner tables and repaired at both
       corners, unused byte masks are tied high, and the delay cells are
       counted in the area.
     - Routed timing at the slow and fast corners in every mode
       (``runs/clock_tree_signoff_timing.rst``)
   * - R7
     - By flop count the instance needs 1.4 to 1.6 mm2 at 62%, not 1.18, and
       the queue column alone is over 417 um wide.
     - Medium
     - The outline is sized by flop count with growth and fixed at RTL freeze
       from measured area.
     - First synthesis (``runs/synthesis_sizing.rst``), placed utilization
       from the floorplan check
   * - R8
     - ``bist_done`` can change on the same edge as the last fail update, so a
       controller that synchronizes both pins reads done with a stale fail.
     - Low
     - ``bist_fail`` is final at least two cycles before ``bist_done`` rises.
     - ``bist`` (pin order assertion)
   * - R9
     - Requests pass through different numbers of bus stages, so ``u_det3``
       finishing one cycle after ``u_det0`` is sent first.
     - Low
     - The order between results is free and each carries its descriptor.
     - Every run's scoreboard matches results by descriptor

Second read
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A BIST start arrives while a grant travels west to ``u_det0``. The
       instance discards its result and ignores the grant, and the collector
       waits for nine words that never come, so the block stalls until reset.
     - High
     - The top stops dispatch and new grants first, lets a granted result
       arrive whole and the sample bus empty, and only then starts the
       instances' sessions.
     - ``bist_grant`` (start swept over the cycles around a grant)
   * - S2
     - After BIST or a framing error in mid-burst, the sender's held word is
       taken as sample 0 of a new burst, and every later back-to-back burst
       is lost.
     - High
     - ``in_first`` always starts a new burst and drops an open one. Words
       outside a burst are accepted and discarded without counting.
     - ``framing``, ``bist_traffic``, ``resets``
   * - S3
     - A second BIST session is read as finished with the first session's
       result, because ``bist_done`` is still 1 when the new start is seen.
     - Medium
     - The pins are a four-phase handshake (one session per rise, done held
       until start falls). Over APB, ``BIST_DONE`` reads 0 from the start
       write until that session ends.
     - ``bist``
   * - S4
     - A second commit 80 ns after the first finds the handshake busy, so it
       is lost or the core captures a mixture of both sets.
     - Medium
     - A commit write during a transfer is held with ``apb_pready`` = 0 until
       the transfer ends, then loads the held set. A core reset meanwhile
       ends it with ``apb_pslverr`` unless the write acts at the first or
       second ``pclk`` edge after ``rst_n`` falls (Resets in :doc:`interface`).
     - ``config``, ``resets_commit``
   * - S5
     - After a core reset alone, the core returns to the reset grid while the
       registers read the committed one, so every later Doppler index is
       misread.
     - Medium
     - After either reset ends, the committed set is sent to the core again,
       and ``in_ready`` stays 0 after a core reset until it is applied.
     - ``resets``, ``resets_commit``
   * - S6
     - A burst queued before a commit is searched on the new grid, and the
       header does not say which grid its index refers to.
     - Medium
     - The copy is taken when the search starts. ``STATUS.IDLE`` and
       ``STATUS.COMMIT_DONE`` let software drain the block and know the grid.
     - ``config``

Changes after release 1.0
-------------------------

Each change after release 1.0 is a scripted edit of the released routed
layouts, except release 1.3.1, which changes the bench, the model and the interface document alone, and release 2.0, which lays both levels out afresh (see *ECO on the released top*, *Spare cells for metal-only
fixes* and *Refused accesses by a metal-only fix* in :doc:`integration`). The run named in the last column is the
release run of the change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A faulty sender that drops a burst in every cycle, and two in a cycle
       where ``in_first`` ends an open burst on a word that also carries
       ``in_last``, wraps ``DROPPED`` past 65,535 in about 0.2 ms at
       153.6 MHz. Software that polls it every millisecond then reads a small
       count after a flood of drops.
     - Medium
     - Release 1.1: ``DROPPED`` saturates at 0xFFFF and holds until a core
       reset, and an increment of 2 at 0xFFFE gives 0xFFFF. ``ACCEPTED``,
       ``SENT`` and ``DISCARDED`` still wrap, because software takes their
       differences.
     - ``drop_saturation`` of the patched bench (``eco/``), which fails on
       release 1.0 with "two drops at fffe: DROPPED read 00000000, expected
       ffff", in the ECO's sign-off of the release 1.1 run
       (``runs/release_1_1.rst``)
   * - E2
     - Neither level holds a spare cell, so once a base is made a fix of any
       logic, even one gate, needs new base layers and a full mask set.
     - Medium
     - Release 1.2: spare modules in both levels (two scan flops with reset,
       13 gates and six tie cells each, 28 in the detector and 32 at the top)
       within 200 um of every register, added on the released routed
       databases with every released cell and wire kept.
     - The spare check (``make LEVEL=LEVEL check-spares``) and the ``frozen``
       and ``goals`` checks of the spare levels' sign-off, in the release 1.2
       run (``runs/release_1_2.rst``)
   * - E3
     - An illegal APB access is answered without an error: a write to a
       read-only register is ignored and a read of ``COMMIT`` or
       ``BIST_CTRL`` returns 0, both with ``apb_pslverr`` = 0, so firmware
       that makes either mistake is never told.
     - Medium
     - Release 1.3: every access that the register table refuses completes
       with ``apb_pslverr`` = 1 and has no other effect, and ``STATUS`` bit 6
       ``ACCESS_ERROR`` holds the news until a ``STATUS`` read. Built from ten
       spare cells of the top by metal and vias alone.
     - ``access_error`` of the patched bench (``eco/``), which fails on
       release 1.2 with "write b2acbbbb to ID: pslverr 0 after 0 wait cycles,
       expected pslverr 1" and 24 more errors, in the metal ECO's sign-off
       (``bench``, ``gatesim``, ``equiv``, ``rtl``, ``frozen``, ``goals``) of
       the release 1.3 run (``runs/release_1_3.rst``)
   * - E4
     - Five mutant survivors of the top's sign-off draw were argued harmless
       from reading the RTL alone, and the bench never drove the traffic that
       the arguments lean on (a BIST start or a core reset in an instance's
       rerun, traceback or send), so a real fault in those windows would
       have gone unseen as well.
     - Low
     - Release 1.3.1, with no change to the RTL or the layouts: BIST starts
       and core resets in every phase of an instance's work at the ports,
       checkers inside the design for the hold, the collector's requests and
       the result bits, and a proof that each result word is read inside the
       result register.
     - ``bist_traffic`` and ``bist_grant`` of the third patch of ``eco/``,
       the extra bench's state checkers (seen failing on copies with
       survivors 3 and 28), ``make check-index-proof`` (seen failing on
       survivor 10) and the engine clock check (catches survivor 23), in the
       release 1.3.1 run (``runs/release_1_3_1.rst``, ``runs/mutants_release.rst``)
   * - E5
     - The routed detector holds 65.1% of its core with its spare cells
       (64.2% without) against the specification's 62%: setup was repaired
       with 0.4 ns on every path for the 0.1.4 Liberty's slower multiplier
       cones, and the cell area grew by 16,000 um2 from placement to routing.
     - Medium
     - Release 1.4: the detector placed and routed again from the same RTL,
       synthesized at high effort, with setup repaired against both Liberty
       revisions at 0.1 ns, the slack past that given back to area, hold at
       0.05 ns, and spare cells to release 1.2's plan; the same abstract, and
       release 1.3.1's top unchanged around it. 63.8% with spares and 62.9%
       without: the 62% bar is still open after three attempts.
     - ``make area-table``, the floorplan check of ``msdd_detector_lean`` (open
       row in ``signoff/pending``), ``make check-abstract``, and the sign-off
       of both release 1.4 levels in the release 1.4 run
       (``runs/area_recovery.rst``, ``runs/release_1_4.rst``)
   * - E6
     - The detector still holds 63.8% of release 1.0's outline with its spare
       cells: the outline was sized for 62.4% as placed, before scan, the
       tree, repair and spare cells. And the repository's RTL, bench, model
       and interface document are release 1.0's, with the function that
       ships only in the patches of ``eco/``.
     - Medium
     - Release 2.0, a derivative at a new RTL freeze: the three patches folded
       into the sources, release 1.0's sources kept as a copy generated from
       them and held to release 1.0's sums, and a taller outline sized from
       release 1.4's routed area for 61% (``doc/floorplan.rst``), on which
       the detector and the top are laid out afresh.
     - Review cases of the plan, each with what covers it: (1) the fold
       lands only with the older releases' sources, since a folded ``rtl/``
       fails release 1.0's forward patch and ``msdd_top`` would synthesize
       the folded top: CI at the fold's state and ``make signoff
       RELEASE=1.4`` with release 1.4's layouts byte for byte, on the fold's
       state and again in the release 2.0 run; (2) CI time grows with the
       folded bench: CI's timing on the fold's state and on the release
       (``checks/ci.rst``); (3) the top's spare area cannot meet 1 to 2% at
       a 200 um reach: the spare check's reach and the stated area, 3.92%
       for 33 modules; (4) a missed 62% needs a way out: the trial route
       before the freeze met it on the first run (61.1%); (5) one supply
       feed list cannot serve two top outlines: ``make check-power-sources``
       and IR at both releases, each against its own list
       (``runs/release_2_0.rst``)
   * - E7
     - Release 2.0 signs off at 202.8 mW at the top and 45.8 mW in each
       detector in the workload, and at 60.5 and 10.1 mW with no burst in
       flight: registers that hold their value most cycles still load on
       every clock, through a multiplexer.
     - Medium
     - Release 2.1: the same function cycle for cycle on release 2.0's
       outlines and pins, with register enables that synthesis turns into
       clock gates (99 in each instance, 124 in the top), SRAM launch
       registers that load only on a request, and a sample bus that holds
       while no lane is valid (``runs/power_recovery.rst``).
     - Review cases of the plan, each with what covers it: (P1) holding the
       result bus would corrupt the merged results: only the sample bus
       holds, and the ``workload`` and ``bist_grant`` runs of the locked
       bench pass at both levels, on the RTL and on both netlists; (P2) a
       gate on the result would miss the edge that ends a send: the send
       control and the ``res_*`` registers stay ungated, only the header and
       bit registers are gated, and ``workload``, ``bist_grant`` and the
       command's gate-level runs of both netlists pass; (P3) an instance gate
       keyed to a held burst would lose the first sample, the send, the
       flush and the survivor SRAM's BIST capture: no unit gate was built,
       every SRAM wrapper's enables and capture registers stay on the
       ungated clock, and ``uncontended``, ``bist``, ``bist_traffic``, the
       netlist BIST check and gate simulation pass; (P4) a new gate cell in
       the RTL would fail the engine clock check: the RTL keeps its engine
       gates alone, and the command's ``bench`` and ``mutants`` runs with no
       mutant on pass at both levels; (P5) the idle figure needs the
       command's own runs with no traffic: the idle runs of releases 2.0 and
       2.1 at both levels, detector first (``make power``,
       ``make check-power-idle``), in the release 2.1 run
       (``runs/release_2_1.rst``)
