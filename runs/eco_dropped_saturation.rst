ECO: DROPPED saturates at 0xFFFF
================================

Decided: release 1.1 is release 1.0's routed top with one functional ECO, and
the detector is unchanged. The edit adds 52 cells, removes 37, moves and
resizes no released cell, and keeps the top's setup and hold at release 1.0's
figures in sign-off. The figures below come from the release 1.1 run at
``398ef35`` (``release_1_1``) unless a line names another run.

The change
----------

``DROPPED`` counted malformed bursts at the west port and wrapped at 65,536.
A sender that drops a burst in every cycle, and two in a cycle where
``in_first`` ends an open burst on a word that also carries ``in_last``, wraps
it in about 0.2 ms, so software polling every millisecond could read a small
count after a flood. From release 1.1 the count saturates at 0xFFFF until a
core reset. ``ACCEPTED``, ``SENT`` and ``DISCARDED`` still wrap.

The change is ``eco/dropped_saturation.patch``: the next-state line of
``dropped`` in ``msdd_ingest.sv``, the register table of the interface
document, a drop counter in the model and the bench run ``drop_saturation``.
``make LEVEL=msdd_top_eco`` applies it to a copy of the sources in
``build/eco/src``. The release's RTL, constraints and flow stages are not
changed. The ECO adds a level of its own to the Makefile, and ``make
LEVEL=msdd_top`` still rebuilds release 1.0's top. In
the release 1.1 run the rebuilt top's ``final.def`` and ``final.v`` are byte
for byte those of the release 1.0 run, both at 4 threads (MD5
``286e4439...`` and ``1d08e4e0...``).

How the ECO is made
-------------------

Synthesis of the patched top gives 5,433 standard cells against the
release's 5,403. Its gates and net names differ from the release's far from
the change, because synthesis restructures logic run to run, so the ECO does
not diff netlists by name. ``flow/eco_cone.py`` compares the two synthesized
netlists at every register, macro input and output port (8,853 endpoints).
Each endpoint's cone, down to registers, macros, ports and constants, is
simulated on 4,096 random patterns shared by both netlists, and the endpoints
that the patterns do not tell apart go to an SMT solver as miters::

    eco_cone: 8853 endpoints compared: 0 differ on 4096 random patterns, 16 more by the solver, 8837 proved equal
    eco_cone: new cone 52 cells, old cone 35 cells of which 35 feed nothing else

The random patterns found none of the 16, because the saturated and the
wrapping count differ only where the count's upper 15 bits are all set. The
16 endpoints are the ``D`` pins of ``u_ingest.dropped[0]`` to ``[15]``.

The edit, ``flow/eco_functional.tcl``, works on release 1.0's
``final.odb``:

1. Every released cell but the fillers is locked.
2. The 16 ``D`` pins are taken off their nets, and every combinational cell
   and antenna diode that then drives nothing is swept: the 35 gates of the
   old cone and the two repair buffers (``rebuffer2676``, ``rebuffer2677``)
   that drove it from ``u_ingest.drops_seen[0]``.
3. The 52 cells of the new cone are created with their 52 nets and joined to
   the layout's nets at the 18 cone inputs (the outputs of ``dropped`` and
   ``drops_seen``) and at the 16 ``D`` pins.
4. Each new cell starts at the mean of its drivers and loads, and the router's
   incremental session places it, takes fillers out where it needs room and
   routes the changed nets.
5. With every released cell and net dont_touch but the cone inputs, setup,
   hold, slew and capacitance are repaired on extracted wires, and the rows
   are filled again.

The stage takes 7 s at 4 threads. Its own extraction reads:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Point of the edit (flow's extraction)
     - Setup, slow
     - TNS, slow
     - Hold, fast
     - Hold, slow
   * - Released top
     - +0.830
     - 0
     - +0.132
     - +0.362
   * - New cone placed and routed, before repair
     - -0.294
     - -2.145
     - +0.132
     - +0.362
   * - After repair
     - +0.830
     - 0
     - +0.132
     - +0.362

Trials before the committed stage
---------------------------------

The first trial started each new cell at the mean of every pin on its nets.
The cone inputs also feed the status copy of the count, so the cells spread
over 900 um of the core (rows 176 to 411) and the repair, aimed at the flow's
setup margin of 0.2 ns, left the new path at +0.208 ns. Starting a cell at its
drivers and loads alone keeps the cone next to the ``dropped`` registers. The
new path still read -0.294 ns, because ``drops_seen[0]`` sits about 900 um
south of the counter and the sweep had taken the two buffers on that wire
with the old cone. The stage therefore lets the repair work on the cone
inputs too, and aims it at 0.8 ns, the released top's worst slack in the
flow's extraction. The repair resized 13 new cells and inserted none. In the
flow's final extraction the new path into ``u_ingest.dropped[7]`` keeps
+0.942 ns at the slow corner, which makes it the top's longest path from
register to register (release 1.0's longest kept +1.102 ns). The top's worst
setup slack lies on port paths and is unchanged. The hand-off timing model's
``clk`` minimum period rises by the difference, from 5.408 to 5.568 ns.

Before and after
----------------

Release 1.0 is the top's whole sign-off in the release 1.0 run at
``1da6201``. Release 1.1 is the ECO top's whole sign-off in the release 1.1
run. Slack is in ns, and every TNS is 0.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1 (ECO)
   * - Cells added, removed
     - -
     - 52, 37
   * - Released cells resized, moved
     - -
     - 0, 0
   * - Nets rerouted
     - -
     - 123
   * - Placed cells, synthesized cells of the top
     - 12,111, 5,403
     - 12,126, 5,433
   * - Cell area, wire length, vias
     - 238,900 um2, 1,346,820 um, 94,585
     - 239,002 um2, 1,349,667 um, 94,824
   * - Setup, slow corner, ``func`` and ``bist``
     - +0.759311
     - +0.759323
   * - Setup, slow corner, ``shift``
     - +1.163523
     - +1.163537
   * - Hold, fast corner, ``func`` and ``bist``
     - +0.119263
     - +0.119263
   * - Hold, fast corner, ``shift``
     - +0.119286
     - +0.119286
   * - Hold, slow corner, every mode
     - +0.371874
     - +0.371874
   * - Flat timing, Liberty 0.1.3, setup and hold
     - +0.470, +0.100
     - +0.470, +0.100
   * - Flat timing, Liberty 0.1.4, setup and hold
     - +0.219, +0.074
     - +0.219, +0.074
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Antennas, sign-off and diode per layer
     - pass, 0 markers
     - pass, 0 markers
   * - Static IR drop, ``func`` and BIST
     - 0.647%, 0.326%
     - 0.647%, 0.326%
   * - Power, ``func`` workload
     - 206.78 mW
     - 206.78 mW

The frozen check of the ECO's whole sign-off, with its items as the run's
``report.json`` gives them::

    PASS  frozen       7 of 7 items passed, 65 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 37 changes
    figures: cells_added=52 cells_removed=37 cells_resized=0 cells_moved=0 nets_rerouted=123

The 37 allowed changes are the removed cells named under ``except``. Every
goal of the ECO's configuration passed: at most 60 cells added, 40 removed,
none resized or moved, 150 nets rerouted, setup at least +0.659 ns and hold
at least +0.099 ns (release 1.0's +0.759 and +0.119 ns, less 0.1 and
0.02 ns).

Tests
-----

The patched bench's new run ``drop_saturation`` floods drops at one per
cycle past 65,535, sends one word that drops two bursts at 0xFFFE and again
at 0xFFFF, and reads ``DROPPED`` over APB before, at and after saturation,
after the 16 ``pclk`` copy latency (18 in the bench). It also checks that an
APB reset alone keeps the count, that a core reset clears it, and that a
second flood of 70,000 drops never reads lower than the read before. On
release 1.0's RTL it fails::

    ERROR cycle 65860: two drops at fffe: DROPPED read 00000000, expected ffff

It passes on the patched RTL in Verilator (``tb/run_bench.sh``) and in the
simulator of ``tools/``, and in the ECO's whole sign-off on the RTL and on
both netlists (``bench`` and ``gatesim``). The patched bench's eleven runs take
9.7 s of simulation together in that run (``rtl_simulation_s``), against
40 s.

Mutants
-------

The ECO's draw with the patched bench alone (``--only design,bench,mutants``
on a copy of its configuration without the extra bench, a run of this
session) gives the same verdicts as release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Draw
     - All modules
     - Control
     - Survivors
   * - Release 1.0, ``msdd_top``
     - 25 of 30
     - 18 of 20
     - 3, 10, 13, 23, 28; 92, 110
   * - Release 1.1, ``msdd_top_eco``
     - 25 of 30
     - 18 of 20
     - 3, 10, 13, 23, 28; 92, 110

The ECO top's release run counts the same, 25 of 30 and 18 of 20
(``release_1_1``). The draw is the same mutants, and none lies in the changed
counter. Every
survivor is one that ``runs/mutants_release.rst`` shows to change no port
under the traffic that the interface allows, so no survivor of the new draw
can be caught from a port. The release bar of 26 of 30 stays open
(``release:msdd_top_eco:mutants`` in ``signoff/pending``).

Failed or not checked
---------------------

- A whole sign-off run of the ECO top in the working tree was stopped during
  DRC. The detector's GDS there had been written again, so LVS found no
  sign-off of the detector on that GDS and DRC read the detector inside the
  top. The release run rebuilt both levels from a fresh clone.
- A partial run's goals check failed on the bench figures of the locked
  limits, which that run did not measure. The whole runs measure them.
- The wrap of ``ACCEPTED``, ``SENT`` and ``DISCARDED`` at 65,536 is not
  reached by any run, and the bench sees only the total of a two-drop word,
  so it cannot show that both drops count in the same cycle.
- The cone comparison proves equal the endpoints that it leaves alone
  (8,837), and the equivalence checks of the final netlist (the sign-off's
  ``equiv`` and ``rtl``, and ``make LEVEL=msdd_top_eco equiv``) cover the
  whole design after the edit.
