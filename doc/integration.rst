Chip integration
================

Drafthorse-MSDD is the multiple-symbol differential GMSK detector of a
satellite AIS receiver, delivered as one hard macro, ``msdd_top``, in IHP
SG13G2. Candidate bursts of 256 complex samples enter at the west edge on a
valid/ready stream, wait in a queue of eight SRAMs and are sent in turn to
four placed instances of the hardened detector, ``msdd_detector``. Each
instance searches 32 Doppler hypotheses, decides the 256 bits of the best one
and returns a nine-word result, which leaves at the east edge. An APB3 slave
on the north edge holds the configuration, status and counters, and the test
pins beside it give full scan and a memory BIST over all 20 SRAMs. The core
runs at 153.6 MHz. You integrate the top as a block with its own supply
grid. The detector is already placed inside it and needs nothing from you.

The ports, streams, registers and BIST handshake are specified in
:doc:`interface`, and the timing constraints in :doc:`constraints`. The test
controller's side of the test pins is in :doc:`test`. Every figure below
names the run that produced it. Unless a figure names another run, it comes
from the release 1.0 run at commit ``1da6201``, which rebuilt both levels from
a clean checkout with ``make signoff`` and ran the whole sign-off of each and
every project check on them. The flow's stages and settings are those of
commit ``f407f4f``; no later commit changes a stage of the flow. Release 1.1
is release 1.0's top with one functional ECO, and the section ECO on the
released top gives what it changes for you, with the figures of the release
1.1 run at ``398ef35``. Release 1.2 adds spare cells to both levels, and the
section Spare cells for metal-only fixes gives what they change, with the
figures of the release 1.2 run (``runs/release_1_2.rst``). Release 1.3 makes
the first metal-only fix with the top's spares, which the section Refused
accesses by a metal-only fix describes, with the figures of the release 1.3
run (``runs/release_1_3.rst``). Release 1.4 replaces the detector with a lean
one of the same abstract under release 1.3.1's top, and the section The lean
detector of release 1.4 gives what it changes for you, with the figures of
the release 1.4 run (``runs/release_1_4.rst``).

ECO on the released top
-----------------------

Release 1.1 changes one register. ``DROPPED`` (0x020) saturates at 0xFFFF
and holds until a core reset, and a word that drops two bursts at 0xFFFE
gives 0xFFFF. In release 1.0 it wrapped at 65,536. ``ACCEPTED``, ``SENT`` and
``DISCARDED`` still wrap, because you take their differences. The register
table of release 1.1 is the patched copy of :doc:`interface` that ``make
LEVEL=msdd_top_eco eco-source`` writes into ``build/eco/src/doc``, since the
ECO's changes to the sources stand as a patch in ``eco/``.

Nothing else that you see changes. The release 1.1 run shows it as follows:

- Pins, pin order and outline: the ECO's sign-off compares the final layout
  with release 1.0's routed top and finds 0 changes in ports, pin shapes, pin
  order and outline, none in the place of any released cell and none in the
  clock tree. The edit adds 52 cells and removes 37 near the ``dropped``
  registers.
- Supply: the grid is release 1.0's, and ``make check-power-sources`` finds
  the same 84 and 86 feed points. The static drop is 0.647% in functional use
  and 0.326% in BIST mode, as in release 1.0, and the power is 206.78 mW.
- Port budgets: the constraints are release 1.0's files. Flat timing of both
  levels gives the same worst slack in every mode on both Liberty revisions
  (setup +0.470 ns and hold +0.100 ns on 0.1.3, +0.219 ns and +0.074 ns on
  0.1.4), and every port group's worst slack lies within 0.001 ns of
  release 1.0's.
- Detector: it was not touched. Its LEF, Liberty models, netlists and SDC
  files in the hand-off views are byte for byte release 1.0's, and its GDS
  differs only in the dates of its records.
- Top's timing models: they are written again from the ECO's layout. The
  largest change of a port arc is the hold requirement of ``scan_in[50]``,
  up to 0.049 ns longer in the slow model (0.031 ns typical, 0.019 ns fast),
  and every other port arc moves by at most 0.008 ns. The ``clk`` minimum
  period of the slow model rises from 5.408 to 5.568 ns, against the 6.51 ns
  period, because the new counter's path is now the top's longest from
  register to register: into ``u_ingest.dropped[7]`` it keeps +0.942 ns in
  the flow's own extraction at the slow corner, where release 1.0's longest
  such path kept +1.102 ns. The top's worst setup slack (+0.759 ns) lies on
  port paths and does not change. Take the views and the sign-off reports of
  release 1.1 together.

The run record ``runs/eco_dropped_saturation.rst`` gives the edit and the
figures before and after it.

Spare cells for metal-only fixes
--------------------------------

From release 1.2 both levels carry spare cells, so that a fix of a few gates
changes metal and vias alone and reuses the base layers. Each level holds
modules of 21 cells: two scan flops with reset, a 2:1 mux, ``xor2``,
``xnor2``, ``a22oi``, ``o21ai``, ``a21oi``, two each of ``nand2``, ``nor2``
and ``inv``, a ``buf_1`` and six tie-low cells that hold every input low. The
detector holds 28 modules and the top 32 of its own, placed so that every
register lies within 200 um of a module (Spare cells in :doc:`floorplan`).

A metal-only change may touch these layers. Every other layer, from the
wells to the contacts, stays as released.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Layers a fix may change
     - Layers left as released
   * - ``msdd_detector``
     - Metal1 to Metal5 and Via1 to Via4
     - TopMetal1 and TopVia1, which hold only the detector's grid, and the
       abstract's pins
   * - ``msdd_top``
     - Metal1 to TopMetal1 and Via1 to TopVia1, outside the instances
     - TopMetal2 and TopVia2, which hold only the grid, and the pins

The detector is one master placed four times. A metal-only change of the
detector changes all four instances, so a fix that one instance alone needs
must be made in the top's metal around it. The map of every spare cell, with
its level, module, instance, master, place, orientation, tie net and use, is
``build/views/msdd_detector/msdd_detector_spares.csv`` and
``build/views/msdd_top/msdd_top_spares.csv`` in the hand-off views, written by
``flow/views/spare_map.py``. Places are in the level's own coordinates, and a
detector spare of instance ``u_detN`` is named ``u_detN/spare_...`` in the
top's netlist.

The spares add area but no logic that you see. Ports, pins, outline, the
place of every released cell, the clock tree and the logic of the released
cells are those of release 1.1 in both levels' sign-off. The spares raise
the utilization of each core, macros included, as sign-off measures it in
the whole runs of the spare levels (``runs/spare_cells.rst``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Without spares
     - With spares
     - Spare area
   * - ``msdd_detector``
     - 64.18%
     - 65.07%
     - 8,230 um2
   * - ``msdd_top``
     - 75.65%
     - 75.81%
     - 9,406 um2

Refused accesses by a metal-only fix
------------------------------------

From release 1.3 every APB access that the register table does not allow
completes with ``apb_pslverr`` = 1 and has no other effect: a write to a
read-only register, or a read of ``COMMIT`` or ``BIST_CTRL``. ``STATUS`` bit 6
``ACCESS_ERROR`` holds the news of any erring access until you read
``STATUS``. The register section of the interface document as of release 1.3
is the patched copy that ``make LEVEL=msdd_top_metal_eco eco-source`` writes
into ``build/eco_1_3/src/doc``, and the hand-off views carry it.

The change is built from ten spare cells of the top's module ``m28``, which
sits between the APB slave and the register decode, joined to the released
logic by Metal1 to Metal5 and their vias. Every cell keeps its place and
size, the base layers and TopMetal2 are those of release 1.2, and the
detector is release 1.2's spare detector.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Spare
     - Cell
     - Function
   * - ``spare_m28_nand2_1``, ``spare_m28_nor2_0``, ``spare_m28_nor2_1``
     - ``nand2``, ``nor2``, ``nor2``
     - a write to ``DOPPLER_BASE``, ``DOPPLER_DELTA`` or ``FORGET``
   * - ``spare_m28_xor2``
     - ``xor2``
     - a write to a WO register, or a read of any other
   * - ``spare_m28_o21ai``
     - ``o21ai``
     - the error term that the registered ``apb_pslverr`` takes
   * - ``spare_m28_nand2_0``
     - ``nand2``
     - a read of ``STATUS``, active low
   * - ``spare_m28_a21oi``, ``spare_m28_inv1``
     - ``a21oi``, ``inv``
     - next state of ``ACCESS_ERROR``
   * - ``spare_m28_flop0``
     - ``sdfrbpq``
     - the ``ACCESS_ERROR`` register, on the ``pclk`` tree and scan chain 55
   * - ``spare_m28_mux2``
     - ``mux2``
     - ``apb_prdata[6]`` in a read of ``STATUS``

The spare map of the hand-off views marks each of these cells with the net
it drives. The table below gives, for each register block of the top (the
first level of a register's name), how many free spares of each kind lie
within 200 um of some register of the block after release 1.3, from the
spare check of the release 1.3 run (``reports/spare_check.rpt`` of
``msdd_top_metal_eco``). Every block still has every kind within reach, and
``u_apb`` and ``u_regs`` keep at least two of each.

.. list-table::
   :header-rows: 1
   :widths: 16 10 7 7 7 7 7 7 7 7 7 7 7

   * - Block
     - Regs
     - a21oi
     - a22oi
     - buf
     - inv
     - mux2
     - nand2
     - nor2
     - o21ai
     - flop
     - xnor2
     - xor2
   * - ``g_stage[0]``
     - 102
     - 8
     - 8
     - 8
     - 16
     - 8
     - 16
     - 16
     - 8
     - 16
     - 8
     - 8
   * - ``g_stage[1]``
     - 100
     - 6
     - 6
     - 6
     - 12
     - 6
     - 12
     - 12
     - 6
     - 12
     - 6
     - 6
   * - ``g_stage[2]``
     - 98
     - 9
     - 9
     - 9
     - 18
     - 9
     - 18
     - 18
     - 9
     - 18
     - 9
     - 9
   * - ``g_stage[3]``
     - 96
     - 9
     - 8
     - 9
     - 18
     - 9
     - 17
     - 17
     - 8
     - 17
     - 9
     - 9
   * - ``u_apb``
     - 34
     - 2
     - 3
     - 3
     - 5
     - 2
     - 4
     - 4
     - 2
     - 5
     - 3
     - 2
   * - ``u_apb_reset``
     - 2
     - 2
     - 2
     - 2
     - 4
     - 2
     - 4
     - 4
     - 2
     - 4
     - 2
     - 2
   * - ``u_bist``
     - 84
     - 10
     - 10
     - 10
     - 20
     - 10
     - 20
     - 20
     - 10
     - 21
     - 10
     - 10
   * - ``u_bist_pin``
     - 2
     - 2
     - 2
     - 2
     - 4
     - 2
     - 4
     - 4
     - 2
     - 4
     - 2
     - 2
   * - ``u_cdc``
     - 345
     - 6
     - 7
     - 7
     - 13
     - 5
     - 12
     - 11
     - 5
     - 13
     - 6
     - 6
   * - ``u_collect``
     - 61
     - 6
     - 7
     - 7
     - 13
     - 6
     - 12
     - 12
     - 6
     - 12
     - 7
     - 6
   * - ``u_core_reset``
     - 2
     - 2
     - 2
     - 2
     - 4
     - 2
     - 4
     - 4
     - 2
     - 4
     - 2
     - 2
   * - ``u_dispatch``
     - 96
     - 7
     - 7
     - 7
     - 14
     - 7
     - 14
     - 14
     - 7
     - 14
     - 7
     - 7
   * - ``u_east_reset``
     - 2
     - 1
     - 1
     - 1
     - 2
     - 1
     - 2
     - 2
     - 1
     - 2
     - 1
     - 1
   * - ``u_ingest``
     - 63
     - 10
     - 12
     - 12
     - 23
     - 10
     - 21
     - 20
     - 11
     - 21
     - 12
     - 10
   * - ``u_mode``
     - 54
     - 8
     - 9
     - 9
     - 17
     - 8
     - 16
     - 16
     - 8
     - 17
     - 9
     - 8
   * - ``u_queue``
     - 1097
     - 18
     - 18
     - 18
     - 36
     - 18
     - 36
     - 36
     - 18
     - 36
     - 18
     - 18
   * - ``u_regs``
     - 72
     - 3
     - 4
     - 4
     - 7
     - 3
     - 6
     - 6
     - 3
     - 7
     - 4
     - 3

Nothing else that you see changes. The release 1.3 run shows it as follows:

- Pins, pin order, outline, the place and size of every cell, the base
  layers and TopMetal2 are release 1.2's, and so is the clock tree but for
  the new register's clock pin (the metal ECO's sign-off, ``frozen``). The
  abstract LEF of the top is byte for byte release 1.2's.
- Timing: the top's worst setup and hold slack in every mode and corner, and
  flat timing of both levels on both Liberty revisions, are release 1.2's to
  the picosecond. The top's timing models are written again from the new
  layout. The APB inputs that now also feed the new gates (``apb_paddr``,
  ``apb_pwrite``, ``apb_psel``) take longer arcs, by up to 0.28 ns in the
  typical model; the tables were not compared value by value, since the
  models' table indices moved. Take the views of release 1.3 together.
- Power and supply: the workload's power rises from 206.813 to 206.816 mW,
  and the static drop stays 0.647% in functional use and 0.326% in BIST mode.
- Detector: release 1.2's spare detector. Its LEF, Liberty models and
  netlists in the hand-off views are byte for byte release 1.2's.

Of the top's 672 spare cells, 662 stay free (63 of its 64 spare flops), and
the free spare area is 3.73% of the top's standard-cell area. Scan chain 55
holds the new register between ``u_cdc.copy[43]`` and ``u_apb.apb_prdata[19]``
and is 281 flops long (Chains in :doc:`test`).

Outline and placement in the SoC
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 14 20

   * - Level
     - Die, width x height (um)
     - Core, width x height (um)
     - Ratio
     - Placed in
   * - ``msdd_top``
     - 3472.32 x 1701.00
     - 3462.72 x 1693.44
     - 2.04 : 1
     - your SoC floorplan, R0
   * - ``msdd_detector``
     - 668.64 x 1421.28
     - 659.04 x 1413.72
     - 1 : 2.13
     - the top, as ``u_det0`` to ``u_det3``

Both outlines were fixed at RTL freeze (see RTL freeze in
:doc:`specification`). The die area is 5.906 mm2 for the top, and the core
sits 4.80 um inside the die at the west and east and 3.78 um at the south and
north. In the release run the sign-off reports count 12,111 placed
cells in the top and 29,135 in the detector, at a utilization of 75.7% of the
top's core and 64.2% of the detector's, macros included.

Place the top with its west edge toward the burst search that sends the
samples, its east edge toward the consumer of the decisions, and its north
edge toward the APB interconnect and the test controller. The south edge
carries no pins. The sample bus and the result bus run along the south strip
inside the block, so the west and east pins sit near the south corners. On the
released layout the ``clk`` pin is centred at y = 33.18 um on the west
edge, and the centres of the east pins lie between y = 84.84 and 146.58 um.

Pins
----

Signal pins are placed on the die edge as 0.20 x 0.72 um shapes, at least
0.96 um apart and at least 20 um from a corner. Pins on the west and east
edges are on Metal3, and pins on the north edge are on Metal4.

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 38 12

   * - Edge
     - Span (um from the west or south corner)
     - Layer
     - Ports
     - Pins
   * - west
     - 15 to 100
     - Metal3
     - ``clk``, ``rst_n``, ``in_*``
     - 54
   * - east
     - whole edge allowed
     - Metal3
     - ``out_*``
     - 34
   * - north
     - 20 to 570
     - Metal4
     - ``pclk``, ``presetn``, ``apb_*``
     - 83
   * - north
     - 610 to 3450
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``bist_*``
     - 117

Layers
------

The top routes its signals on Metal2 to TopMetal1, over its whole outline
outside the instances. Its grid uses Metal1 rails, Metal5 over the SRAMs,
vertical TopMetal1 straps and horizontal TopMetal2 straps, and TopMetal2
carries nothing else. The detector routes on Metal2 to Metal5, and its
abstract closes Metal1 to TopMetal1 over its whole outline, so the top can
cross an instance only on TopMetal2. The top's abstract in the hand-off views
of the release run obstructs every layer from Metal1 to TopMetal2
over the whole die (3472.32 x 1701.00 um), and its only shapes on TopMetal2
are its supply pins, the straps described below. Plan no chip wiring over the
top, and reach the block only at its edge pins and at the ends of its
TopMetal2 straps.

Supply
------

The top has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. Its supply pins
are its TopMetal2 straps, which run west to east across the core from
x = 4.80 um to 3467.52 um for ``VDD`` and to 3468.92 um for ``VSS``. Each
strap is 5 um wide, so the wide-line spacing rule never applies between them,
and each net repeats at a pitch of 40 um, with ``VSS`` at y = 13.78 um plus
multiples of 40 um and ``VDD`` 20 um above each. That gives 42 ``VDD`` and
43 ``VSS`` straps in the top's abstract. The straps drop onto the instances'
TopMetal1 supply pins and onto the top's own TopMetal1 straps.

You must feed the block from the SoC's core ring on TopMetal1 at both ends of
every strap. On the west side and on the east side, a ring segment of each net
must join the end of every strap of that net. The feed must carry the top's
whole supply current, four instances included, which enters through the two
sides together.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Workload
     - Power
     - Current at 1.2 V
     - Source
   * - Functional, sustained traffic at 58,336 bursts/s
     - 206.8 mW
     - 172.3 mA
     - top's whole sign-off in the release run
   * - BIST, the March on all 20 macros
     - 144.0 mW
     - 120.0 mA
     - ``make check-ir-bist`` in the release run

Both figures are at the typical corner (1.20 V, 25 C), with activity from a
simulation without cell delays, so glitch power is left out. The functional
activity is counted over the testbench's ``workload`` run from 407 to
488,870 ns, and the BIST activity over the March of its ``bist`` run, from
512 to 33,813 ns. The top's figures take each instance at the power of the
detector's own runs, 46.8 mW in functional use and 21.9 mW in BIST mode.
Size the ring with your own margin for the fast corner at 1.32 V.

The top's sign-off feeds its IR analysis at the ends of the straps, at 84
points on ``VDD`` and 86 on ``VSS``, each half a strap width inside the end of
its strap. ``make power-sources`` writes these points from the routed top into
``signoff/msdd_top.sources.toml``, which the top's sign-off configuration
includes, and ``make check-power-sources`` fails when the file no longer
matches the routed top.

On that feed, the top's whole sign-off in the release run gives a static drop
of 0.647% in functional use, and ``make check-ir-bist`` in the same run gives
0.326% in BIST mode. The top is allowed 1.5%, which is half
of the 3% per rail that the top and an instance share. In both modes the
worst point is on the ``VSS`` pins of ``u_det1`` at x = 1,632 um,
y = 836 um, near the middle of the die and as far from both ring segments as
a point can be. The drop inside an instance comes on top of the top's, at
0.070% in functional use and 0.081% in BIST mode in the detector's own runs,
so the drop at a cell is at most 0.72% in all. The drop in your ring and
package is not included.
The run record *IR drop on the chip's supply feed* compares this feed with
the earlier one over the whole length of every strap.

The current divides unevenly over the feed points. ``u_det3`` ends about
80 um from the east ends of the straps, while the queue SRAMs lie between the
west ends and ``u_det0``. The east ends therefore carry 53 to 54% of the
current in functional use, and in BIST mode, where the queue SRAMs draw
32.5 mW, the west ends carry 60 to 61%. The table gives the largest current
at one feed point and through one strap, both of its ends together, from the
current files of the same two IR runs of release 1.0. A feed point's current
is the sum of the currents in the grid resistors that meet it, and the points
of each net together carry the whole supply current at 1.2 V (172.3 mA in
functional use, 120.0 mA in BIST mode).

.. list-table::
   :header-rows: 1
   :widths: 13 8 15 19 15 14 16

   * - Workload
     - Net
     - Largest feed point (mA)
     - At x, y (um)
     - Largest strap (mA)
     - West ends (mA)
     - East ends (mA)
   * - Functional
     - ``VDD``
     - 6.36
     - 3465.02, 833.78
     - 8.98
     - 78.6
     - 93.7
   * - Functional
     - ``VSS``
     - 5.42
     - 3466.42, 853.78
     - 8.07
     - 80.1
     - 92.2
   * - BIST
     - ``VDD``
     - 3.10
     - 3465.02, 833.78
     - 5.27
     - 72.4
     - 47.6
   * - BIST
     - ``VSS``
     - 2.63
     - 3466.42, 853.78
     - 4.83
     - 73.3
     - 46.7

The largest strap is the one at the feed point of the same row, near the
middle height of the instances. Inside a strap the current can exceed that of
its ends, because the TopMetal1 straps move current between the straps of a
net, and the largest current in one TopMetal2 segment is 6.49 mA on ``VDD``
in functional use. Size each joint of your ring for the largest feed point and
each ring segment for the total of its side, with your own margin for the
fast corner. The figures assume an ideal ring at typical conditions (1.20 V,
25 C). Current density in the straps, the vias and at the joints was not
judged, and no current limit was applied to any figure here. The release 1.1
ECO keeps the grid and the power, and its IR runs give the same drops (see
ECO on the released top).

What is left to the chip
------------------------

The block is delivered without the following, and your chip flow must supply
or check each of them:

- Metal fill and the density rules. The layouts carry no fill, and the
  density checks were not run at either level.
- Pads and their ESD protection. The block has no pad cells, and its ports
  were timed with the drivers and loads of the port budgets below.
- The seal ring.
- The core supply ring and the feed described above.
- Decoupling. The block contains no decoupling cells, because the kit's
  decap cells break a Metal1 rule, so the rows are filled with plain fill
  cells. All decoupling must come from the chip.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 14 14 14

   * - Clock
     - Pin
     - Domain
     - ``func``
     - ``bist``
     - ``shift``
   * - ``clk``
     - west
     - core, both levels
     - 6.51 ns (153.6 MHz)
     - 6.51 ns
     - 40 ns
   * - ``pclk``
     - north
     - APB slave and registers
     - 20 ns (50 MHz)
     - 20 ns
     - 40 ns

The core clock should come from your PLL, and ``pclk`` from the APB
interconnect's clock. ``clk`` and ``pclk`` are asynchronous in every mode,
and the block assumes no phase or frequency relation between them. Every
crossing is synchronized inside the block through two-flop synchronizers,
with held data behind a four-phase request and acknowledge. The block was
timed with ``pclk`` at 20 ns, and the testbench ran it at that period only, so
do not run ``pclk`` faster than 50 MHz.

The block was closed with 0.2 ns of setup uncertainty and 0.05 ns of hold
uncertainty on both clocks, in every mode. The jitter of your clock sources
must fit within these margins. Every clock pin is assumed to be driven by
sg13g2_buf_4, so drive ``clk`` and ``pclk`` with at least that strength.

Inside the top, ``clk`` runs east along the south strip with a tap at each
instance, and up the queue column to the north strip. The mean arrival at the
top's registers after the ``clk`` and ``pclk`` pins, measured in the top's
whole sign-off in the release run, is given below. The port budgets count from
this arrival.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean register arrival (ns)
     - slow
     - typical
     - fast
   * - ``clk``
     - 2.111
     - 1.334
     - 0.896
   * - ``pclk``
     - 0.575
     - 0.359
     - 0.238

In ``func`` and ``bist`` the registers at the ports lie within 0.086 ns of
that mean for ``clk`` and 0.012 ns for ``pclk`` at the slow corner, where
sign-off allows 0.5 ns and 0.6 ns. In ``shift`` the spread for ``clk`` is
0.120 ns, against 1.2 ns allowed.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer in their own domain, so their release needs no timing relation
to either clock. Each detector instance synchronizes ``rst_n`` itself. Keep
both clocks running through ``rst_n``, and ``pclk`` through ``presetn``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Effect when applied alone
   * - ``rst_n``
     - 4 ``clk`` cycles and 1 ``pclk`` cycle, with both clocks running
     - The core returns to reset and every burst and result in it is lost
       without counting. ``in_ready`` stays 0 until the APB domain has sent
       the committed configuration again and the core has applied it. The APB
       registers keep their values.
   * - ``presetn``
     - 2 ``pclk`` cycles
     - The APB registers return to their reset values, and once the APB
       domain has left reset it sends the reset-value configuration to the
       core. The core runs on with its current configuration until
       the reset-value set arrives, and a BIST session runs to its end.

Apply both resets together at power-up. The testbench's ``resets`` run
applies each reset alone and both together at these minimum lengths, in
traffic, and passed in the whole sign-off runs of the release run. The access
rules during each reset are in Resets of :doc:`interface`. The spread of the
assertion inside the top is bounded to 6 ns in ``func`` and ``bist`` and to
16 ns in ``shift``.

Top port budgets
----------------

A budget is the delay outside the block, counted from the mean clock arrival
at the top's registers in the table above. What is left of the period after
the setup uncertainty belongs to the inside. The budgets are the same in the
``func``, ``bist`` and ``shift`` modes, and sign-off judges them as given in
``constraints/msdd_top/ports.sdc`` and the ``[[timing.port]]`` entries of
``signoff/msdd_top.toml``.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 9 9 9 9 14

   * - Ports
     - Edge
     - Clock
     - Input max (ns)
     - Input min (ns)
     - Output max (ns)
     - Output min (ns)
     - Driver or load
   * - ``in_valid``, ``in_first``, ``in_last``, ``in_data``, ``in_desc``
     - west
     - ``clk``
     - 2.9
     - 0.0
     -
     -
     - sg13g2_buf_4
   * - ``in_ready``
     - west
     - ``clk``
     -
     -
     - 2.9
     - 0.0
     - 10 fF
   * - ``out_valid``, ``out_first``, ``out_data``
     - east
     - ``clk``
     -
     -
     - 2.6
     - 0.0
     - 10 fF
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - north
     - ``pclk``
     - 8.0
     - 0.0
     -
     -
     - sg13g2_buf_4
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - north
     - ``pclk``
     -
     -
     - 8.0
     - 0.0
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``bist_start``, ``scan_in[54:0]``
     - north
     - ``clk``
     - 16.0
     - 0.0
     -
     -
     - sg13g2_buf_4
   * - ``scan_in[55]``
     - north
     - ``pclk``
     - 16.0
     - 0.0
     -
     -
     - sg13g2_buf_4
   * - ``scan_out[54:0]``, ``bist_done``, ``bist_fail``
     - north
     - ``clk``
     -
     -
     - 16.0
     - 0.0
     - 10 fF
   * - ``scan_out[55]``
     - north
     - ``pclk``
     -
     -
     - 16.0
     - 0.0
     - 10 fF
   * - ``clk``, ``rst_n``
     - west
     -
     -
     -
     -
     -
     - sg13g2_buf_4
   * - ``pclk``, ``presetn``
     - north
     -
     -
     -
     -
     -
     - sg13g2_buf_4

A minimum of 0.0 ns means that your side must hold an input until the
reference edge, and that an output keeps its old value until that edge. The
clocks and resets have no budget, and the test pins are described from the
test controller's side in :doc:`test`.

The outputs hold longer than that. The flow repairs hold at every output port
against a budget 0.15 ns tighter than the table's, because its reference
register can share part of the clock tree with the output registers, which a
chip's capture register never does, and because the kit's newer Liberty reads
these paths faster. Sign-off judges the 0 ns budget. In the top's whole
sign-off in the release run the least output hold is +0.274 ns, on
``apb_prdata[0]`` at the fast corner. Time your side against the 0 ns budget
all the same, since only the budget is part of the hand-off.

Chip timing must use the same reference. When you time the interface with
the top's Liberty models, the arrival is inside their arcs. When you balance
the chip's clock tree, give the top's ``clk`` and ``pclk`` pins the insertion
delays of the table above, so that the neighbouring registers are clocked at
the top's mean arrival and not at its pins.

Detector instance budgets
-------------------------

You do not time the instances yourself, but their budgets bound what the top
can do around them, and the flat timing of the top shows that the top meets
them. Each instance is timed against these budgets in its own sign-off
(``signoff/msdd_detector.toml``, ``[[timing.port]]``), counted from the mean
clock arrival at the instance's registers.

.. list-table::
   :header-rows: 1
   :widths: 34 6 9 9 9 9 24

   * - Ports
     - Dir
     - ``func`` max (ns)
     - ``bist`` max (ns)
     - ``shift`` max (ns)
     - Min (ns)
     - Driver or load
   * - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_data``,
       ``smp_desc``, ``res_grant``
     - in
     - 2.0
     - 2.0
     - 2.0
     - 0.0
     - sg13g2_buf_4
   * - ``smp_free``, ``res_req``, ``res_valid``, ``res_first``, ``res_data``
     - out
     - 2.0
     - 2.0
     - 2.0
     - 0.0
     - 10 fF
   * - ``cfg_doppler_base``, ``cfg_doppler_delta``, ``cfg_forget``,
       ``bist_start``
     - in
     - 3.5
     - 3.5
     - 3.5
     - 0.0
     - sg13g2_buf_4
   * - ``bist_done``, ``bist_fail``
     - out
     - 3.5
     - 3.5
     - 3.5
     - 0.0
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 20.0
     - 20.0
     - 20.0
     - 0.0
     - sg13g2_buf_4
   * - ``scan_out``
     - out
     - 20.0
     - 20.0
     - 20.0
     - 0.0
     - 10 fF

In ``func`` and ``bist``, setup is not checked from ``scan_in`` or to
``scan_out``, because ``scan_en`` is held at 0. The raw ``rst_n`` is bounded
to 3.0 ns inside the instance in ``func`` and ``bist`` and to 12.0 ns in
``shift``. The timing views that the top reads leave the input drivers out,
because a timing model would otherwise count the clock port's driver into
every arc.

The budgets come from the top's floorplan, with 0.3 ns clock to output,
0.35 ns setup, 0.5 ns/mm of buffered route and 0.3 ns of skew between the two
levels at the slow corner. The bus stage flops sit in the south strip within
about 0.4 mm of each instance's data pins, so the top needs 0.8 ns for an
input and 0.85 ns for an output, and a 2.0 ns budget leaves the instance
4.31 ns. The configuration register and the BIST control sit in the
north-west corner, about 3.1 mm along the north strip from the farthest
instance pin on ``u_det3``, so the top needs 2.15 ns and 2.2 ns, and a 3.5 ns
budget leaves 2.81 ns. The test pins have the top's own 16 ns budget outside
and then up to 2.8 mm to the instance pin, which makes 17.7 ns for an input
and 18.05 ns for an output against 20.0 ns. The full derivation is in Detector
port budgets of :doc:`constraints`.

Flat timing of the top, with the detector's routed netlist and sign-off
extraction in all four instances, shows what is left of these budgets. The
table gives the worst slack through each port group of the four instances,
setup at the slow corner and hold at the fast corner, where each is worst
(``make check-flat-timing`` on the sign-off outputs of the release run,
Liberty revision 0.1.3). The ``func`` and ``bist`` modes give
the same slack in every group, and hold is the same in all three modes.

.. list-table::
   :header-rows: 1
   :widths: 26 10 22 20 22

   * - Port group
     - Pins
     - Setup, ``func`` and ``bist`` (ns)
     - Setup, ``shift`` (ns)
     - Hold, every mode (ns)
   * - ``smp_*``
     - 208
     - +2.706
     - +36.196
     - +0.100
   * - ``res_*``
     - 144
     - +2.177
     - +35.667
     - +0.285
   * - ``cfg_*``
     - 288
     - +0.908
     - +34.398
     - +0.271
   * - ``bist_*``
     - 20
     - +0.788
     - +34.278
     - +0.514
   * - ``scan_*``
     - 100
     - no path
     - +21.892
     - +0.134
   * - ``test_*``
     - 4
     - no path
     - no path
     - no path
   * - ``rst_n``
     - 4
     - +0.687
     - +7.287
     - no path

The hold through ``smp_*``, on the sample bus into ``u_det3``, is also the
worst hold of the whole flat top. The ``rst_n`` line leaves out the path of
the raw ``rst_n`` to the reset synchronizer of ``u_det3`` in ``func`` and
``bist``, which flat timing lists on its own. It arrives 5.31 ns after the
top's pin and meets the 6 ns bound on the assertion by +0.470 ns at the slow
corner. On the kit's Liberty revision 0.1.4 (``make check-flat-timing-kit``
on the same layouts) every group keeps positive slack, 0.02 to 0.07 ns less
than in the table, with the least setup at +0.646 ns on ``rst_n`` and the
least hold at +0.074 ns on ``smp_*``.

Corners, derates and uncertainty
--------------------------------

Both levels were closed with the same set, in each of the ``func``, ``bist``
and ``shift`` modes, on parasitics extracted from the layout. The kit's
extraction rules are nominal only, so the slow and fast corners take the
nominal capacitance times 1.12 and 0.88.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 18 34

   * - Corner
     - Supply, temperature
     - Wires
     - Checks
     - Note
   * - slow
     - 1.08 V, 125 C
     - max RC
     - setup, hold
     - binds setup
   * - typical
     - 1.20 V, 25 C
     - nominal
     - setup, hold, power, IR, clock slew
     - clock pins at most 150 ps
   * - fast
     - 1.32 V, -40 C
     - min RC
     - setup, hold
     - binds hold. The SRAM models are the kit's fast models at -55 C.

Cell and net delays are derated by 5% early and 5% late for on-chip
variation, and every clock carries the uncertainty given in Clocks above.

.. list-table:: Worst slack over the three modes, whole sign-off runs of the release run
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - detector setup
     - detector hold
     - top setup
     - top hold
   * - slow
     - +0.470 ns
     - +0.368 ns
     - +0.759 ns
     - +0.372 ns
   * - typical
     - +1.984 ns
     - +0.230 ns
     - +1.752 ns
     - +0.215 ns
   * - fast
     - +2.297 ns
     - +0.130 ns
     - +2.313 ns
     - +0.119 ns

The flow repairs hold in its ECO stage to a margin of 0.1 ns on the extracted
wires, so the hold of both levels at the fast corner sits just above that
margin. The top's worst hold is into the BIST data pin of a queue SRAM, and
the detector's into a scan data pin of its traceback.

Every step of both levels reads the standard cells as Liberty revision 0.1.3,
the copy that sign-off reads, so the hand-off timing models describe the cells
that were signed off. The kit's newer revision 0.1.4 reads the detector's
derotator paths up to 0.28 ns slower, so the detector's setup is repaired with
a margin of 0.4 ns. On 0.1.4 the flat top keeps +0.219 ns of setup at the slow
corner (``make check-flat-timing-kit`` in the release run), and its
worst hold is the one through ``smp_*`` given in Detector instance budgets.
See Standard-cell Liberty in :doc:`constraints` if your chip flow reads 0.1.4.

The lean detector of release 1.4
--------------------------------

Release 1.4 replaces the detector inside the top with a lean one: the same
RTL, placed and routed again so that its cells take less area
(``runs/area_recovery.rst``), with release 1.3.1's top around it. What
changes for you:

- Abstract: the same. ``make check-abstract LEVEL=msdd_detector_lean``
  finds the lean abstract's outline, every pin's layer, shape and place, and
  every obstruction equal to release 1.3.1's; only the antenna figures inside
  the pins differ, as they follow the block's own wiring.
- Liberty and GDS: new. The timing models at the three corners and the GDS
  come from the lean layout, so take all four from the same hand-off. The
  clock latency to the detector's registers is 1.278 ns at the slow corner
  and 0.560 ns at the fast one (mean of the registers), against 1.256 and
  0.550 ns in release 1.3.1 (``reports/clock_final.rpt`` of both levels), and
  the top's tree, which was balanced to the old figure, is unchanged. The
  lean detector's inputs meet their budgets with less to spare: the top's
  sign-off reads setup +0.460 ns (+0.759 ns in release 1.3.1) from
  ``u_cdc.cfg_doppler_base[7]`` into ``u_det3``, and flat timing reads
  +0.300 ns on Liberty 0.1.3 and +0.193 ns on 0.1.4, hold +0.092 and
  +0.075 ns, in the release 1.4 run.
- Top: every cell, place, wire and via is release 1.3.1's; sign-off's frozen
  check holds the lean top to the metal ECO top's DEF with no cell added,
  removed, resized or moved and no net rerouted.

Release 2.0: a new abstract and outline
---------------------------------------

Release 2.0 is a derivative: the released fixes are folded into the RTL, the
detector is laid out afresh on a taller outline that holds it at the
specification's 62% as routed, and the top is synthesized and laid out
afresh around four of them (Release 2.0's outline in :doc:`floorplan`). The
function is release 1.3.1's: ``DROPPED`` saturates, and a refused APB access
answers ``apb_pslverr`` with the sticky ``ACCESS_ERROR`` (:doc:`interface`).
What you change from release 1.x:

- Top outline: 3472.32 x 1765.26 um (was 3472.32 x 1701.00), 6.130 mm2, at
  1.97 : 1. The width, the edges, the pins' spans and layers stay; the
  north edge moves 64.26 um up, so the north pins move with it. Reserve the
  taller footprint in your floorplan.
- Top pins: every port keeps its edge and span, but the pin placer placed
  each pin anew, so take every position from release 2.0's LEF. On the
  routed layout ``clk`` is centred at y = 62.16 um on the west edge (33.18
  in release 1.x), and the east pins lie between y = 78.54 and 137.76 um
  (84.84 to 146.58).
- Supply: the top's TopMetal2 straps keep their pitch, and the taller core
  holds 44 straps of each supply where release 1.x held 42 of VDD and 43 of
  VSS. Feed every strap at both ends: the feed points that sign-off's IR
  analysis assumed are ``signoff/msdd_top_r2.sources.toml`` (88 of each).
  On that feed the top's static drop is 0.627% in functional use and
  0.319% in BIST mode with all 20 macros active, and the top's typical
  functional power is 202.8 mW (205.9 mW in release 1.4), in the release
  2.0 run.
- Detector abstract (inside the top, for your own checks only): 668.64 x
  1485.54 um (was 668.64 x 1421.28). Its pins keep release 1.x's scheme,
  the south pins between 440 and 650 um and the north pins along the whole
  north edge, at positions that the pin placer chose anew.
- Liberty, LEF, GDS and netlists: all new, for both levels. Take every view
  from release 2.0's hand-off (``make views``); no view of release 1.x fits.
- Clock: the detector's registers see a mean clock latency of 1.284 ns at
  the slow corner and 0.555 ns at the fast one (``reports/clock_final.rpt``),
  with 0.114 and 0.054 ns between the earliest and latest register, against
  1.278 and 0.560 ns in release 1.4; the top's tree is built to the new
  views. The top's sign-off reads setup +0.298 ns and hold +0.110 ns, and
  flat timing across both levels reads setup +0.299 ns and hold +0.069 ns
  on Liberty 0.1.3, +0.076 and +0.058 ns on 0.1.4, in every mode (release
  2.0 run). The setup margin on 0.1.4 lies inside a detector's derotator;
  paths across the detector's edge keep +0.277 ns there.
- Registers: no change to the map or to any reset value from release 1.3.1.

Release 2.1: lower power
------------------------

Release 2.1 lowers the block's power with the same function, cycle for cycle,
on release 2.0's outlines and pins. Registers that hold their value most
cycles now load only when enabled, and synthesis turns those enables into
clock gates (``sg13g2_slgcp_1``, each in front of 8 registers or fewer): 99 in
each instance and 124 in the top. The SRAM wrappers load their launch address
and data only on a request, and the sample bus holds its word while no lane
is valid. Nothing that you see at the ports, in the register map or in the
BIST handshake changes (:doc:`interface`).

Power at the typical corner (1.20 V, 25 C), by the sign-off command's power
check on the routed layouts:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Mode and window
     - Detector, 2.1
     - Top, 2.1
     - Top, 2.0
     - Source
   * - Functional, sustained traffic at 58,336 bursts/s (``workload``, 407 to
       488,870 ns)
     - 40.17 mW
     - 173.16 mW
     - 202.78 mW
     - ``make power``
   * - Functional, idle: no burst in flight, the reset's configuration
       (``bist`` run, 35,500 to 40,500 ns)
     - 4.40 mW
     - 29.88 mW
     - 60.47 mW
     - ``make power``
   * - BIST, the March on all 20 macros (``bist``, 512 to 33,813 ns)
     - 16.97 mW
     - 119.84 mW
     - not kept
     - ``make check-ir-bist``

The top's figures count each instance at the detector's run over the same
window. Release 2.0's BIST-mode power was not kept from its run (its IR drop
was 0.319%). Activity comes from a simulation without cell delays, so glitch power
is left out. The supply current at 1.2 V is 144.3 mA in sustained traffic and
24.9 mA idle. Size the ring with your own margin for the fast corner at
1.32 V. The feed points stay release 2.0's
(``signoff/msdd_top_r2.sources.toml``); on them the top's static drop is
0.548% in functional use and 0.254% in BIST mode, and the detector's 0.062%
and 0.079%.

What you change from release 2.0: nothing in the floorplan, the pins, the
supply or the clocks. Take every view from release 2.1's hand-off
(``make views``), since the netlists, the detector's abstract timing and the
GDS are new. The detector's registers see a mean clock latency of
1.186 ns at the slow corner and 0.524 ns at the fast one (0.142 and 0.056 ns
between the earliest and latest register), against 1.284 and 0.555 ns in
release 2.0, and the top's tree is built to the new views. Flat timing across
both levels reads setup +0.289 ns and hold +0.078 ns on Liberty 0.1.3, and
+0.199 and +0.020 ns on 0.1.4, in every mode (release 2.1 run). The hold
margin on 0.1.4 lies on ``scan_in[32]`` into the scan input of a register in
``u_det2``'s engine, against release 2.0's +0.058 ns; keep the input budgets of
Top port budgets above when you drive the scan pins.
The gates' enables are timed in every mode (Clock gates in
``runs/power_recovery.rst``).

Hand-off views
--------------

``make views`` writes the hand-off views of both levels into
``build/views/LEVEL/`` and lists them in ``build/views/manifest.txt``. It then
reads them back, and fails unless the LEF, the three Liberty models and both
netlists agree on every signal and supply pin and each SDC file stands alone.
``make signoff`` rebuilds both levels from a clean checkout, from RTL to GDS,
and runs every sign-off step on them, which is the sign-off command on each
level followed by the project's own checks. It writes the views last, from
the extraction of its own sign-off runs, and ends with a summary of every
step and MAKE SIGNOFF PASS or FAIL.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - View
     - Contents
     - Target
   * - GDS
     - The level's layout. The top's has the four instances and all 20
       macros merged into it.
     - ``make views``
   * - LEF abstract
     - Outline, pins and obstructions
     - ``make views``
   * - Liberty
     - Timing models at the slow, typical and fast corners, without input
       drivers
     - ``make views``
   * - Verilog
     - The routed netlist, with and without supply pins. Both hold the spare
       cells, which the chip's LVS needs.
     - ``make views``
   * - SPEF
     - Sign-off's extraction at each extraction corner (max RC, nominal and
       min RC)
     - ``make views``
   * - SDC
     - One file for each mode (``func``, ``bist``, ``shift``), written out by
       the timer with every value spelled out
     - ``make views``
   * - Spare map
     - Every spare cell of the level with its module, instance, master,
       place, orientation and tie net (``LEVEL_spares.csv``, from release
       1.2)
     - ``make views``
   * - Interface
     - The interface document as of the release, with the patch of ``eco/``
       applied after release 1.0 (``interface.rst``)
     - ``make views``
   * - Manifest
     - Size, SHA-256 and commit of every view, and the verdict of the
       sign-off runs that the SPEF files come from
     - ``make views``
   * - Sign-off reports
     - Every sign-off step of both levels, rebuilt from a clean checkout
     - ``make signoff``

Check the files you receive against the manifest, and take the views and
the sign-off reports of one commit.

Note these limits of the views:

- The timing models leave out every path exception given with ``-through``
  or ``-to``, so a model can be tighter than the block on those paths.
- The SDC files name the driving cell with
  ``set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C``. A tool that
  loads only the fast or typical standard-cell library will not resolve that
  library, so load the slow library as well or change the name to the
  library of your corner.

What was signed off
-------------------

The sign-off command's whole runs of the detector and of the top in the
release run at ``1da6201`` end in SIGNOFF PASS, in the ``func``, ``bist`` and ``shift`` modes at the three
corners, and so do those of the detector and of the ECO top in the release 1.1
run at ``398ef35`` and those of the spare detector and the spare top in the
release 1.2 run at ``78c7d93``, and those of release 2.0's detector and top
in the release 2.0 run at ``588e407``. They cover timing, DRC and LVS with the instance GDS merged into the
top, antennas, the supply grid, functional IR drop on the stripe-end feed, the
testbench on the RTL and on both netlists with coverage and mutants, and the
equivalence of the routed netlist with synthesis. The project's own checks
add flat timing across both levels on both Liberty revisions, BIST-mode IR
drop, the feed points against the routed top, an antenna check that counts a
diode per layer on the merged GDS, TopMetal2 wide-line spacing, scan shift
through every chain, known control outputs after reset on the flat netlist, a
BIST session on the flat netlist, the read-back of the hand-off views and the
equivalence of the RTL with the routed netlist (``make equiv``).

Open points and weaknesses; the first is a miss at the release bars:

- No release is signed off at the top. Each top's release run fails on
  one check: by the design's own bench alone the top catches 25 of its 30
  drawn mutants (83.3%) against a bar of 85% at a release, in release 1.0
  and, with the same draw, in release 1.1's ECO top and release 1.2's spare
  top, and release 2.0's top, whose RTL and bench are release 1.3.1's, draws
  release 1.3.1's mutants with the same result. The detector catches 26
  (86.7%) and passes its release run. The top's five survivors change no
  port (``runs/mutants_release.rst``), so this is a limit of the tests, not
  a known fault of the block.
- Density rules were not run, and there is no metal fill (see above).
- Hold at the fast corner is close to the flow's repair margin at both
  levels (see Corners, derates and uncertainty). On the kit's Liberty
  revision 0.1.4, flat timing reads the sample bus into ``u_det3`` below that
  margin, though still positive.
- The IR figures assume an ideal ring at the ends of the straps. Your ring
  and package add to the drop.
- ``make equiv`` does not check glitches on clocks and resets. For the
  detector it treats an x in the RTL as don't care, because the RTL reads past
  the end of the rotation multiples and of the decided bits. The extra bench
  asserts that no used read passes an end.
- Nothing at chip level was checked here: pads, the package, the chip's
  clock tree, chip timing across the block's edge and chip-level IR drop.
