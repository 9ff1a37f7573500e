ECO: illegal APB accesses answer PSLVERR, with a sticky ACCESS_ERROR flag
========================================================================

Release 1.3 is release 1.2's routed spare top with one metal-only change: ten
spare cells of module m28 take the new access rules and the ``ACCESS_ERROR``
flag, joined to the released logic by wires and vias alone. No cell is added,
removed, moved or resized, and the detector is release 1.2's spare detector.
The plan below was written from the release 1.2 netlist and placement before
the stage's first run, and the one change that the first run forced is marked
where it stands.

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
and ``apb_pwrite`` (``p`` is ``paddr[11:6]`` and ``paddr[1:0]`` all zero, ``n``
is ``paddr[5:2]``):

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
