ECO: illegal APB accesses answer PSLVERR, with a sticky ACCESS_ERROR flag
=========================================================================

Decided: release 1.3 is release 1.2's routed spare top with one metal-only
change, and the whole sign-off of the new top passes with every cell, the
base layers, TopMetal2, the pins and the clock tree of release 1.2 kept. The
figures below come from the release 1.3 run at ``15bf266``
(``release_1_3``) unless a line names another run.

Release 1.3 is release 1.2's routed spare top with one metal-only change: ten
spare cells of module m28 take the new access rules and the ``ACCESS_ERROR``
flag, joined to the released logic by wires and vias alone. No cell is added,
removed, moved or resized, and the detector is release 1.2's spare detector.
The mapping below was made from the release 1.2 netlist and placement before
the stage's first run. This record was written after the stage's tries in
the working tree and before the release run, and it marks the one change of
the mapping that the tries forced.

The change
----------

Up to release 1.2 a write to a read-only register was ignored and a read of a
write-only register returned 0, both with ``apb_pslverr`` = 0, so firmware that
made either mistake was never told. From release 1.3 such an access completes
with ``apb_pslverr`` = 1 and has no other effect: a write to ``ID``, ``STATUS``,
``BIST_RESULT``, ``DROPPED``, ``DISCARDED``, ``ACCEPTED`` or ``SENT``, and a
read of ``COMMIT`` or ``BIST_CTRL``. Unknown offsets and core registers while
the core is in reset keep their error. ``STATUS`` bit 6 ``ACCESS_ERROR`` is 1
from the end of any access that completed with ``apb_pslverr`` = 1 until a read
of ``STATUS``, which returns it and clears it. It resets with the APB domain.

The change is ``eco/access_error.patch``, applied after release 1.1's
``eco/dropped_saturation.patch``: ``msdd_regs.sv`` and ``msdd_top.sv``, the
register section of the interface document, the register model and its tests,
and the bench run ``access_error``. ``make LEVEL=msdd_top_metal_eco`` applies
both to a copy of the sources in ``build/eco_1_3/src``.

The RTL keeps the gates' structure where the two could differ, so that
equivalence needs no constraint. ``illegal`` is ``write ? read_only :
write_only`` and joins ``error``, so ``apb_pslverr`` takes it through the
registered response. The flag's next state is ``apb_pslverr || (access_error
&& !status_read)``: it is set by the edge that ends the erring access phase,
and a read of ``STATUS`` is decoded in a setup phase, when ``apb_pslverr`` is
0, so set and clear never meet.

Plan in gates
-------------

The released netlist already decodes most of what the change needs. Each net
below was identified by simulating its cone exhaustively over ``apb_paddr``
and ``apb_pwrite`` with a short script that was not kept in the repository;
the sign-off's ``equiv`` and ``rtl`` checks prove the result (``p`` is
``paddr[11:6]`` and ``paddr[1:0]`` all zero, ``n`` is ``paddr[5:2]``):

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Net
     - Function
     - Driver
   * - ``_01141_``
     - not (p and n = 2), not ``DOPPLER_DELTA``
     - ``_04226_``
   * - ``_00859_``
     - not (p and n = 3), not ``FORGET``
     - ``_03944_``
   * - ``_01080_``
     - p and n = 1, ``DOPPLER_BASE``
     - ``_04165_``
   * - ``_00873_``
     - not (p and n in {4, 6}), not a write-only register
     - ``_03958_``
   * - ``_00875_``
     - p and n = 5, ``STATUS``
     - ``_03960_``
   * - ``_00865_``
     - not ``apb_pwrite``
     - ``_03950_``
   * - ``net4215``
     - ``apb_pwrite`` after its input buffer
     - ``input4215``
   * - ``_00878_``
     - not ``error``
     - ``_03963_``
   * - ``_02221_``
     - ``psel`` and not ``pready`` and not ``pwrite``, a read's setup phase
     - ``_05306_``
   * - ``net4347``
     - ``apb_pslverr`` register output
     - ``u_apb.apb_pslverr$_DFF_PP0_``
   * - ``_02302_``
     - next ``apb_prdata[6]``
     - ``_05387_``

``apb_pslverr``'s next state is ``access and error``, built as ``remap5349``
(inverter of ``_00878_``), ``remap5350`` (NAND with ``access``) and
``remap5351``. The change moves ``remap5350``'s input from ``error`` to
``error or illegal``. For a write, ``illegal`` is every offset but the RW and
WO registers (unknown offsets already err); for a read it is the two WO
registers. In gates, with ``xor(pwrite, _00873_)`` for the WO term of both
directions:

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 26

   * - Spare
     - Cell
     - Inputs
     - Output net
   * - ``spare_m28_nand2_1``
     - nand2
     - ``_01141_``, ``_00859_``
     - ``u_regs.offset_08_0c``
   * - ``spare_m28_nor2_0``
     - nor2
     - ``u_regs.offset_08_0c``, ``_01080_``
     - ``u_regs.not_config_offset``
   * - ``spare_m28_nor2_1``
     - nor2
     - ``_00865_``, ``u_regs.not_config_offset``
     - ``u_regs.config_write``
   * - ``spare_m28_xor2``
     - xor2
     - ``net4215``, ``_00873_``
     - ``u_regs.write_only_match``
   * - ``spare_m28_o21ai``
     - o21ai
     - A1 ``u_regs.write_only_match``, A2 ``u_regs.config_write``, B1
       ``_00878_``
     - ``u_regs.error``, to ``remap5350/A``
   * - ``spare_m28_nand2_0``
     - nand2
     - ``_02221_``, ``_00875_``
     - ``u_regs.status_read_n``
   * - ``spare_m28_a21oi``
     - a21oi
     - A1 ``u_regs.access_error``, A2 ``u_regs.status_read_n``, B1 ``net4347``
     - ``u_regs.access_error_next_n``
   * - ``spare_m28_inv1``
     - inv
     - ``u_regs.access_error_next_n``
     - ``u_regs.access_error_next``
   * - ``spare_m28_flop0``
     - sdfrbpq
     - D ``u_regs.access_error_next``
     - ``u_regs.access_error``
   * - ``spare_m28_mux2``
     - mux2
     - A0 ``u_regs.access_error``, A1 ``_02302_``, S ``u_regs.status_read_n``
     - ``u_apb.prdata6_next``, to ``u_apb.apb_prdata[6]$_DFF_PP0_/D``

The ``STATUS`` read mux needs no OR: bit 6 of every other read is unchanged,
and the released ``apb_prdata[6]`` next state is 0 in a read of ``STATUS``,
because bit 6 of ``STATUS`` read 0 before the change. Ten cells of one module
carry the whole change, one nand2, one nor2, one inv, the other flop and
every a22oi, xnor2 and buf of m28 stay free, and no kind is missing. The first
version of the plan took ``spare_m28_inv0``; the stage's first route found its
output pin shut in by released Metal2 wiring (one short left by the router in
the scratch copy), so the plan takes ``spare_m28_inv1``, whose pins are open.

Distance from each spare pin to the nearest released pin of the net it joins
(Manhattan, pin centres, from the stage's ``metal_eco_changes.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Spare pin
     - Net
     - Distance
   * - ``nand2_1/A``, ``/B``
     - ``_01141_``, ``_00859_``
     - 82.0, 92.7 um
   * - ``nor2_0/B``
     - ``_01080_``
     - 83.8 um
   * - ``nor2_1/A``
     - ``_00865_``
     - 107.8 um
   * - ``xor2/A``, ``/B``
     - ``net4215``, ``_00873_``
     - 91.1, 88.8 um
   * - ``o21ai/B1``, ``/Y``
     - ``_00878_``, to ``remap5350/A``
     - 70.9, 78.6 um
   * - ``nand2_0/A``, ``/B``
     - ``_02221_``, ``_00875_``
     - 101.9, 94.5 um
   * - ``a21oi/B1``
     - ``net4347``
     - 147.9 um
   * - ``mux2/A1``, ``/X``
     - ``_02302_``, to ``apb_prdata[6]/D``
     - 23.4, 192.7 um
   * - ``flop0/CLK``, ``/RESET_B``, ``/SCE``, ``/SCD``
     - ``clknet_leaf_9_pclk``, ``net3718``, ``net1489``, ``u_cdc.copy[43]``
     - 10.5, 19.2, 10.0, 11.5 um

Scan
----

The flag is a functional register, so the spare flop joins scan. Its clock pin
moves onto ``clknet_leaf_9_pclk``, the pclk leaf whose nearest sink is 14 um
from the flop (7 sinks before, 8 after). Its reset takes ``net3718``, a branch
of the APB domain's reset tree behind ``u_apb_reset.released`` and the
test-mode reset mux, and its scan enable ``net1489``, a branch of the
``scan_en`` tree. The pclk chain is chain 55, the only one of its domain. Of
its links, ``u_cdc.copy[43]`` to ``u_apb.apb_prdata[19]`` passes 2.8 um from
the flop's straight line: the flop takes ``u_cdc.copy[43]`` at its scan input,
and ``apb_prdata[19]``'s scan input moves onto the flag. Chain 55 grows from
280 to 281 flops, inside the 500 limit. The stage traces every chain of the
level from its scan output after the edit and writes ``scan_chains.rpt`` from
what it found.

Routing
-------

Only the changed nets are routed: the ten new nets, the fifteen released nets
that gain or lose a pin (``_01141_``, ``_00859_``, ``_01080_``, ``_00865_``,
``net4215``, ``_00873_``, ``_00878_``, ``_02221_``, ``_00875_``, ``net4347``,
``_02302_``, ``u_cdc.copy[43]``, ``clknet_leaf_9_pclk``, ``net3718``,
``net1489``), and the tie nets ``spare_m28_low2``, ``low3`` and ``low5``, which
keep some of their cells. ``spare_m28_low0``, ``spare_m28_low4`` and
``net5317`` are left with their driver alone, and their wires are removed. The
router works on a scratch copy in which every other wire within 20 um of the
changed nets' pins becomes an obstruction, on Metal2 to Metal5, inside the
Metal1 to TopMetal1 that Integration allows a fix of the top to change. A
short in the scratch route fails the stage, and the merged layout is checked
for router violations, wiring faults and antennas. An antenna would be
mended by another layer range, since a diode is a new cell.

Goals
-----

- ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``: 0.
  The change moves pins of placed cells alone.
- ``nets_rerouted``: at most 31, the 28 routed nets and the 3 nets whose wires
  are removed.
- Setup and hold: at least release 1.2's +0.759 and +0.119 ns less 10 ps. The
  new paths are in the pclk domain (20 ns), whose released paths have
  nanoseconds of setup slack, and the new scan link ``u_cdc.copy[43]`` to the
  flag has its own hold slack. Elsewhere only the coupling of the new wires to
  their neighbours can move a path.
- ``[frozen]`` keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
  ``placement``, ``base_layers`` and ``clock_tree``, with ``spare_m28_flop0``
  as the one exception: its clock pin joins the pclk tree. ``layers`` names
  ``TopVia2`` and ``TopMetal2``: the sign-off command judges the listed layers
  unchanged (its report lists the changes on each listed layer), so the list
  holds the layers that the fix may not touch.

Trials before the committed stage
---------------------------------

The stage was tried in the working tree on the release 1.2 layout before the
release run. Each try takes about 5 s for the edit and its scratch route,
and 2 s for extraction and the timing reports of ``final``.

1. The first try stopped before routing: the database keeps the brackets of
   flattened names escaped (``u_cdc.copy\[43\]``), so the change file's
   names did not match. The stage now looks nets and cells up in both forms,
   and the chain trace compares names without the escapes.
2. The second try routed all 28 changed nets but left one short between
   ``u_regs.access_error_next`` and a released Metal2 wire over the output of
   ``spare_m28_inv0``: the spare stage kept a free Metal2 track over input
   pins alone. The plan took ``spare_m28_inv1`` instead, whose output is
   open, and the router then left no violation. The stage now fails on any
   violation in the scratch route.
3. The third try removed ``spare_m28_low0``, ``spare_m28_low4`` and
   ``net5317``, the nets that the change leaves with a driver alone. The
   sign-off ``frozen`` check then counted ``cells_removed`` = 2, the tie cells
   ``spare_m28_tie0`` and ``spare_m28_tie4``, whose every pin had lost its
   net. The stage now keeps those nets and strips only their wires, and the
   count fell to 0.
4. ``[frozen]`` ``layers`` first listed Metal1 to TopMetal1 and their vias,
   the layers that the fix may change. The check failed on each of them
   (``layer/Metal1: 28 changes`` and so on): it holds the listed layers
   unchanged. The configuration lists TopVia2 and TopMetal2 instead, the
   layers that the fix may not touch, and ``base_layers`` holds everything
   below Metal1.

With these, a partial sign-off of the working tree's layout (every layout,
timing and equivalence group, without the bench groups) passed every check
but ``lvs``, which could not vouch for the spare detector's GDS: make had
written that GDS again in this session, after the detector's last whole run.
The run was stopped during DRC to free the machine for the release run.

The stage
---------

``make LEVEL=msdd_top_metal_eco`` rebuilds the spare top and the spare
detector, writes the patched copy of the sources and synthesizes it, and then
runs two stages on ``build/msdd_top_spares/final.odb``:

1. ``flow/metal_eco.tcl`` locks every cell, checks each pin of the change
   file (``flow/msdd_top_metal_eco/change.tcl``) against the net it holds in
   the start layout, moves it, strips the wires of the nets left without a
   reader, traces every chain of the level from its scan output and writes
   ``scan_chains.rpt`` from the trace, writes the edited database, and routes
   the changed nets in a scratch copy.
2. ``flow/metal_eco_merge.tcl`` replaces the wires of each changed net in the
   edited database with the scratch routes, and checks placement, antennas,
   wiring and router rules.

``final``, the GDS (with the spare detector's GDS merged) and the checks
follow as for any level. The stage's log in the release run::

    metal eco: 38 pins moved, 10 nets created
    metal eco: 3 nets left without readers, their wires removed: spare_m28_low4, net5317, spare_m28_low0
    metal eco: 28 nets to route
    metal eco: spare_m28_flop0 joins chain 55, 281 flops, between u_cdc.copy[43]$_DFFE_PP0P_ and u_apb.apb_prdata[19]$_DFF_PP0_
    metal eco: scratch copy keeps 28 nets, 12148 nets removed, 38862 obstructions
    [INFO GRT-0018] Total wirelength: 3453 um
    metal eco: routes of 28 changed nets merged
    [INFO ANT-0002] Found 0 net violations.
    metal eco: wiring faults: 0
    [INFO DRT-9903] check_drc: 0 violations.

The edit and its route take 1 s, the merge under 1 s, at 4 threads. In the
same run ``make`` rebuilt release 1.2's spare top and spare detector byte for
byte: their ``final.def`` and ``final.v`` equal those of the release 1.2 run
(MD5 ``400a6d0f...`` and ``e27ddb70...`` for the top, ``539ca6b4...`` and
``1fb8d71d...`` for the detector), at 4 threads. The metal ECO's
``final.def`` (MD5 ``6ac1b612...``) equals that of the working tree's build
from which the pictures were drawn.

Sign-off
--------

The whole run of ``signoff/msdd_top_metal_eco.toml`` with ``--record`` in the
release run::

    PASS  frozen       10 of 10 items passed, 71 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS msdd_top_metal_eco: 31 passed; not applicable: rebuilt, faults, record

``[frozen]`` as the run reported it: ``ports``, ``pins``, ``pin_order``,
``outline``, ``placement``, ``base_layers`` and ``clock_tree`` 0 changes each,
``layer/TopVia2`` and ``layer/TopMetal2`` 0 changes, and 0 ``except`` names
that match no change. The goals::

    cells_added pass 0 (at most 0)
    cells_removed pass 0 (at most 0)
    cells_resized pass 0 (at most 0)
    cells_moved pass 0 (at most 0)
    nets_rerouted pass 31 (at most 31)
    setup_slack_ns pass 0.75925 (at least 0.749)
    hold_slack_ns pass 0.11945 (at least 0.109)

``equiv`` proved the routed netlist equal to the synthesis of the patched
sources (6 of 6 items, scan and test mode held at 0) and ``rtl`` equal to the
patched sources (6 of 6). ``gatesim`` ran every run of the patched bench,
``access_error`` included, on that synthesis and on the routed netlist, from
three random starts and from all ones (24 of 24 items)::

    final/test=access_error pass passes from seed1, seed2, seed3, ones

Before and after
----------------

Release 1.2's figures are those of the release 1.2 run's whole sign-off of
``msdd_top_spares``, release 1.3's those of this run's whole sign-off of
``msdd_top_metal_eco``. Every WNS below is the same in both runs to the
picosecond, and TNS is 0 in every mode and corner of both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Placed standard cells (top's own)
     - 12,798
     - 12,798
   * - Spare cells free / taken
     - 672 / 0
     - 662 / 10
   * - Taken, by kind
     - -
     - 2 nand2, 2 nor2, xor2, o21ai, a21oi, inv, mux2, sdfrbpq
   * - Registers (synthesis of the sources)
     - 2,310
     - 2,311
   * - Synthesized cells (synthesis of the sources)
     - 5,433
     - 5,443
   * - Nets changed (``nets_rerouted``)
     - 192 tie nets added
     - 31 (10 new, 15 released, 3 tie nets, 3 stripped)
   * - Wire length, vias
     - 1,355,400 um, 97,869
     - 1,356,513 um, 98,023
   * - Setup WNS func, bist: slow / fast
     - +0.759 / +2.313 ns
     - +0.759 / +2.313 ns
   * - Setup WNS shift: slow / fast
     - +1.163 / +2.826 ns
     - +1.163 / +2.826 ns
   * - Hold WNS func, bist: slow / fast
     - +0.372 / +0.119 ns
     - +0.372 / +0.119 ns
   * - Hold WNS shift: slow / fast
     - +0.372 / +0.119 ns
     - +0.372 / +0.119 ns
   * - Flat timing, Liberty 0.1.3, every mode: setup, hold
     - +0.468, +0.100 ns
     - +0.468, +0.100 ns
   * - Flat timing, Liberty 0.1.4, every mode: setup, hold
     - +0.220, +0.074 ns
     - +0.220, +0.074 ns
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - clean
   * - Antennas (sign-off)
     - 0
     - 0
   * - Static IR drop, functional
     - 0.647%
     - 0.647%
   * - Static IR drop, BIST on all 20 macros (``check-ir-bist``)
     - 0.326%, 144.015 mW
     - 0.326%, 144.018 mW
   * - Power, workload
     - 206.813 mW
     - 206.816 mW
   * - Timed endpoints
     - 20,140
     - 20,149
   * - Scan chain 55
     - 280 flops
     - 281 flops

The flow's own extraction (``final_slack.rpt``) moves the fast corner's hold
WNS from +0.132 to +0.125 ns and nothing else; sign-off's hold WNS does not
move. The new scan link ``u_cdc.copy[43]`` to ``spare_m28_flop0`` keeps
+0.194 ns of hold at the fast corner in the flow's extraction, and the
``apb_pslverr`` path through the new ``o21ai`` keeps +7.94 ns of setup at the
slow corner against the 20 ns ``pclk``.

Tests
-----

The patch adds the bench run ``access_error`` (42,254 cycles) and updates
``framing``, which wrote 0xFFFFFFFF to the seven read-only registers with
the bench's plain write task and so failed on every write once those writes
answer with an error. The model gains a register file with the access rules
and the flag (``RegisterFile`` in the model), with cases that fail on release
1.2's rules and on a flag that a core reset clears.

``access_error`` was run on release 1.2's sources (a copy of the patched
sources with release 1.2's ``msdd_regs.sv`` and ``msdd_top.sv``) in
Verilator and failed with 25 errors, among them::

    ERROR cycle 16775: write b2acbbbb to ID: pslverr 0 after 0 wait cycles, expected pslverr 1
    ERROR cycle 16895: first STATUS read after a write to ID: STATUS read 00000017, expected 00000057
    ERROR cycle 17770: read of COMMIT: pslverr 0 after 0 wait cycles, expected pslverr 1
    ERROR cycle 29116: read of BIST_CTRL: pslverr 0 after 0 wait cycles, expected pslverr 1
    ERROR cycle 29844: first STATUS read after a read of ACCEPTED in a core reset: 00000002
    BENCH FAIL: 25 errors

On the patched sources all twelve runs pass in Verilator (11.3 s together at
one thread) and in the simulator of ``tools/``, and ``access_error`` passes
with the checkers bound inside the design (``+inside``). Four faults planted
by hand in a scratch copy of the flag's RTL (cleared in a core reset, not
cleared by a ``STATUS`` read, kept through ``presetn``, set by every access)
each made the run fail. In the release run's sign-off the run passes in the
``bench`` check and, on the routed netlist, in ``gatesim`` (above).

Mutants
-------

The whole run caught 26 of 30 drawn mutants with the patched bench and its
checkers bound inside (86.7%, at least 85) and 20 of 20 in control, with one
more mutant of each proved equivalent. The survivors are those of releases
1.0 to 1.2 (3, 10, 13 and 28, none in ``msdd_regs`` or a spare cell). The
design's own bench alone catches 25 of 30 (83.3%), which is what binds at a
release.

In the release run, ``signoff run --release`` on the metal ECO top fails on
this bar alone (25 of 30 and 18 of 20 in control, survivors 3, 10, 13, 23 and
28, and 92 and 110), as on releases 1.0 to 1.2
(``release:msdd_top_metal_eco:mutants`` in ``signoff/pending``,
``runs/release_1_3.rst``).

Failed or not checked
---------------------

- The release bar on the top's mutants stays open (above).
- No run reaches ``ACCESS_ERROR`` after a held ``COMMIT`` write that a core
  reset ends with an error, after an access cut short by ``presetn``, or
  with both resets at once. The ``presetn`` step rests on a refused write
  whose error the run checks through ``apb_pslverr`` alone, since a
  ``STATUS`` read before the reset would clear the flag.
- ``COMMIT_DONE`` reads 1 after a reset once the core has applied the
  reset-value set, with no ``COMMIT`` write. The bench leaves that bit out of
  its ``STATUS`` comparisons after resets, and the interface document does
  not say it. This is release 1.0's behaviour, found while the run was
  written.
- The spare stage of release 1.2 checked a free Metal2 track over input pins
  alone. How many other spare outputs are shut in by released wiring was not
  measured. A later fix must check an output's access before it maps a
  function onto a spare, as this one found with ``spare_m28_inv0``.
- The sign-off command's ``[frozen]`` ``layers`` holds the listed layers
  unchanged, so the configuration lists the layers that the fix may not
  change (TopVia2 and TopMetal2), not those it may change.
- The top's Liberty models were not compared with release 1.2's value by
  value: the characterizer chose other table indices for the new layout.
- CI runs the metal ECO's function checks in place of release 1.1's
  (``checks/ci.rst``).
