Floorplan
=========

Drafthorse-MSDD is laid out at two levels. The detector, ``msdd_detector``, is
hardened once and placed four times in the top, ``msdd_top``, in a row that
runs west to east. Samples enter at the west edge, results leave at the east
edge, and APB and test pins sit on the north edge. The top is about twice as
wide as it is tall, and every instance is used at 62% ((cells + macros) /
core, measured on the placed instance).

The figures below come from the flow at commit ``b6f330f`` and the runs that
followed it at 4 threads. You can read them again from
``build/LEVEL/logs/floorplan.log`` and ``build/LEVEL/logs/check.log``.

Outlines
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 14 24

   * - Level
     - Die (um)
     - Core (um)
     - Ratio
     - Placed utilization
   * - ``msdd_detector``
     - 668.64 x 1421.28
     - 659.04 x 1413.72
     - 1 : 2.13
     - 0.624 (0.455 + 0.127 over 0.932 mm2)
   * - ``msdd_top``
     - 3472.32 x 1701.00
     - 3462.72 x 1693.44
     - 2.04 : 1
     - 0.752 (0.215 + 4.197 over 5.864 mm2)
   * - ``msdd_detector_r2`` (release 2.0)
     - 668.64 x 1485.54
     - 659.04 x 1477.98
     - 1 : 2.22
     - 0.611 routed, spare cells counted (0.468 + 0.127 over 0.974 mm2)
   * - ``msdd_top_r2`` (release 2.0)
     - 3472.32 x 1765.26
     - 3462.72 x 1757.70
     - 1.97 : 1
     - 0.759 routed (0.248 + 4.369 over 6.086 mm2)

Release 1.4's lean detector, ``msdd_detector_lean``, keeps this outline, core,
the macros' places and every pin, and was placed and routed again to take
less cell area (``runs/area_recovery.rst``). Routed, it holds 0.638 with its
spare cells (0.467 + 0.127 over 0.932 mm2) and 0.629 without, against
release 1.3.1's 0.651 and 0.642. The floorplan check holds the lean level's
routed layout to the specification's 62% as a ceiling, and that bar stands
open in ``signoff/pending``.

Both cores sit 4.80 um inside the die at the west and east and 3.78 um at the
south and north, so rows and sites start on the die's own grid. Rows are
3.78 um high and sites 0.48 um wide.

Deriving the shape
------------------

Start from the instance, because it sets most of the top. Its placed netlist
holds 0.455 mm2 of cells and 0.127 mm2 of SRAMs, so a core area A of
0.932 mm2 gives 62.4% placed utilization. For an instance of width w the
top's two dimensions are::

   top width  = queue column + 4 w + 3 channels + collector strip
   top height = A / w + south strip + north strip

With channels of 36 um, a collector strip of 80 um, strips of 121 and 151 um
and the core margins, the ratio reaches 2:1 at w = 669 um when the queue
column is 528 um wide. The instance is therefore 1,393 sites wide and 374 rows
high. The narrowest possible instance is set by the 256x32 SRAM (416.64 um)
plus the lane east of it, which carries the data pins and the sample logic.

Global routing then showed that the queue column needs a wider lane for the
wires that run north and south past the SRAM stack, so the column grew to
600 um and the SRAM stack moved 15 um off the west core edge. The ratio moved
from 2.00 to 2.04, which is within the 5% that the specification allows.

Release 2.0's outline
---------------------

Release 1.0's outline was sized at its RTL freeze for 62.4% as placed, before
scan replacement, and left no room for what the flow adds after that: scan
flops, the clock tree, repair buffers and spare cells. Release 1.4 recovered
what area it could inside it and still routes the detector at 63.8% with its
spare cells and 62.9% without (``runs/area_recovery.rst``). Release 2.0 sizes
the detector for the specification's 62% as routed, with spare cells counted,
from release 1.4's measured routed area. The detector's RTL does not change at
release 2.0, so these figures stand for the new level too. This section was
written before the first layout run on the new outline.

.. list-table:: Release 1.4's lean detector, the basis of the derivation
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - um2
   * - synthesized standard cells (at high effort)
     - 373,363
   * - routed standard cells with spare cells
     - 466,883 (x 1.250 of synthesis)
   * - routed standard cells without spare cells
     - 459,241 (x 1.230)
   * - SRAMs
     - 127,104

The width stays at release 1.x's 668.64 um (core 659.04 um, 1,373 sites), so
that the SRAM stack, the lane east of it, the south pins that face the bus
stages and the top's columns keep their places. Only the height changes:

- At 62.0%, the core needs (466,883 + 127,104) / 0.620 = 958,044 um2 at
  least, which is 1,453.7 um of core height: 385 rows of 3.78 um.
- The plan takes a margin of one point, and aims at 61.0% with spare cells:
  593,987 / 0.610 = 973,749 um2, 1,477.5 um, so 391 rows (1,477.98 um). The
  margin covers the spread between release 1.4's routed attempts (its second
  and third differed by 5,993 um2, 0.6 points at this core), the spare
  modules that a taller core may need to keep every register within reach
  (294 um2 each), and repair buffers on the longer wires of a larger core.
- Core: 659.04 x 1,477.98 um = 974,047 um2, predicted at 61.0% with spare
  cells and 60.2% without, from release 1.4's routed cell area.
- Die: 668.64 x 1,485.54 um = 993,292 um2, against the ceiling of 1,020,000.

The top keeps release 1.x's width of 3,472.32 um, its queue column, its 36 um
channels and collector strip, and its south and north strips of 120 and
151.2 um. It grows by the detector's 64.26 um of extra height:

- Die: 3,472.32 x 1,765.26 um = 6,129,548 um2, against the ceiling of
  6,300,000, at a ratio of 1.967 : 1 (1.9 to 2.1 allowed).
- Core: x 4.80 to 3,467.52, y 3.78 to 1,761.48 um; the instance row runs from
  y = 124.74 to 1,610.28 um and the north strip above it to 1,761.48 um.
- The edges keep their ports and spans (section Top): the west pins below
  the queue SRAMs, the east outputs along the whole edge, APB and test pins on
  the north edge.

The detector is first routed on this outline as ``msdd_detector_r2`` before
the RTL freeze, and the outline is fixed from that run
(``runs/release_2_0.rst``). If 62% is missed on the routed layout after three
attempts, the best figure stays in ``signoff/pending`` with what limits it.

The first route at commit ``37e6b29`` met the bar, and the outline was fixed
from it: the floorplan check reads 61.1% with spare cells ((467,738 +
127,104) / 974,048 um2) on the routed ``msdd_detector_r2``, and 60.1% without
its 31 spare modules (9,112 um2). Synthesis gave 373,440 um2 of cells, the
same netlist as release 1.4's, and routing grew them by a factor of 1.253
with spare cells, against 1.250 in release 1.4 (both from ``make
area-table``); the spare plan took five modules more than release 1.4's 26 to
reach every register of the taller core. ``make area-table
LEVEL=msdd_detector_r2`` gives the area by class.

Release 2.1 keeps release 2.0's outlines, macro places, supply grids and feed
list, and copies every signal pin from release 2.0's routed layouts, so nothing
that the floorplan fixes moves. The clock gates that synthesis infers are
placed by the placer beside their registers, each driving 8 registers or
fewer without a tree of its own. Synthesis drops the enables' multiplexers:
the routed detector holds (460,527 + 127,104) / 974,048 um2, 60.3% with its
spare cells, against release 2.0's 61.1% (``make area-table
LEVEL=msdd_detector_r21``, and ``runs/power_recovery.rst``).

Detector
--------

The three SRAMs are stacked at the west edge of the core, from the south up.

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 26

   * - Macro
     - Orientation
     - Origin (um)
     - Pins face
   * - ``u_buffer.g_bank[0].u_sample_memory.u_macro``
     - MX
     - 4.80, 3.78
     - north, into the pair channel
   * - ``u_buffer.g_bank[1].u_sample_memory.u_macro``
     - R0
     - 4.80, 200.34
     - south, into the pair channel
   * - ``u_traceback.u_survivor_memory.u_macro``
     - MX
     - 4.80, 340.20
     - north, toward the engines

The ping-pong buffers face each other across a pin channel of 77.78 um. The
channel holds the launch and capture registers of both wrappers, and every one
of their signals leaves it through its east mouth, because the SRAMs close
Metal1 to Metal4. At 47.5 um that mouth overflowed by 367 tracks. The survivor
memory stands back to back with the upper buffer, 20 um above it, so the gap
between them needs no routing. Each SRAM keeps a 10 um halo, and rows shorter
than 15 um beside a macro are cut.

The lane east of the stack is about 230 um wide. The engines, the derotator
and the result logic fill the north part of the core above the stack.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Edge
     - Span (um)
     - Ports
   * - south
     - 440 to 650
     - ``clk``, ``rst_n``, ``smp_*``, ``res_*`` (90 pins)
   * - north
     - whole edge
     - ``cfg_*``, ``bist_*``, ``test_mode``, ``scan_*`` (103 pins)

Horizontal pins are on Metal3 and vertical pins on Metal4. The south pins lie
east of the buffer pair, so they face the bus stages in the top's south strip.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Region
     - Extent (um, core coordinates)
     - Contents
   * - queue column
     - x 4.8 to 604.8, y 124.7 to 1546.0
     - eight queue SRAMs, ingest, queue and dispatch logic in the lane
   * - instance row
     - x 604.8 to 3387.4, y 124.7 to 1546.0
     - ``u_det0`` to ``u_det3``, R0, 36 um channels
   * - collector strip
     - x 3387.4 to 3467.5
     - last bus stage, collector, east output pins
   * - south strip
     - y 3.8 to 124.7
     - sample and result buses with one stage per instance
   * - north strip
     - y 1546.0 to 1697.2
     - APB slave, registers, clock-domain crossing, configuration and BIST broadcast

The queue SRAMs form four facing pairs at x = 20.16 um. The lower SRAM of each
pair is MX and the upper one R0, so both pin edges face a shared channel of
96.7 um, and the pairs meet back to back 20 um apart. The pair channels are
wider than the detector's because the dispatch multiplexer of all eight read
words settles in them. The instances stand at x = 604.80, 1309.44, 2014.08 and
2718.72 um, all at y = 124.74 um, with plain channels of exactly 36 um.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Edge
     - Span (um)
     - Ports
   * - west
     - 15 to 100
     - ``clk``, ``rst_n``, ``in_*`` (54 pins)
   * - east
     - whole edge
     - ``out_*`` (34 pins)
   * - north
     - 20 to 570
     - ``pclk``, ``presetn``, ``apb_*`` (83 pins)
   * - north
     - 610 to 3450
     - ``test_mode``, ``scan_*``, ``bist_*`` (117 pins)

The west pins stay below the SRAM stack. Placed beside it, they drew their
wires up the 4.8 um margin west of the SRAMs, which overflowed.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Layer
     - Shapes
   * - both
     - Metal1
     - rails along every row, 0.44 um
   * - both
     - Metal5
     - straps over each SRAM, 2.4 um at a 24 um pitch, across the SRAMs' Metal4 supply pins
   * - both
     - TopMetal1
     - vertical straps, 3.28 um at a 60.48 um pitch, offset 15.12 um
   * - top
     - TopMetal2
     - horizontal straps, 5.0 um at a 40 um pitch, offset 10 um, dropped onto the instances' TopMetal1 pins

The detector's supply pins are its TopMetal1 straps. The top's supply pins are
its TopMetal2 straps, which stay 5 um wide so that the wide-line spacing rule
never applies between them.

Routing layers
--------------

Detector signals use Metal2 to Metal5, and only its grid reaches TopMetal1.
Top signals use Metal2 to TopMetal1 outside the instances, and TopMetal2 is
left to the grid. Global routing reserves 45% of Metal2, 35% of Metal3 and 10%
of the layers above at both levels. Every global route of the last runs ended
without overflow.

Checks
------

``make check`` holds the placed level to these rules, and ``make route-check``
holds the routed level to its constraints, macros, supplies, wiring and slack.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Rule
     - ``msdd_detector``
     - ``msdd_top``
   * - placed utilization
     - 0.55 to 0.72 (lean detector and release 2.0's: 0.62 at most, routed,
       spare cells counted)
     - 0.70 to 0.86
   * - cells inside an SRAM halo
     - none
     - none
   * - 256x32 SRAMs face a partner across at most
     - 80 um
     - 100 um
   * - 256x16 SRAM pins face
     - north
     - (none at this level)
   * - channel between instances
     - (none)
     - 0 to 40 um

Spare cells
-----------

Both levels carry spare cells from release 1.2, so that a later fix of a few
gates changes metal and vias alone. They are added by a scripted stage on the
released routed databases (``make LEVEL=msdd_detector_spares`` and
``LEVEL=msdd_top_spares``), which keeps every released cell, wire and pin.

Each spare module holds the same 21 cells, 293.9 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - Reason
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the scan flop with reset that every register of both levels uses
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - the most used two-input gates after inverters and buffers in both netlists
   * - ``sg13g2_inv_1``
     - 2
     - the most used cell of the detector, and the polarity fix of any gate
   * - ``sg13g2_buf_1``
     - 1
     - the most used buffer of both levels, for a repaired load or a delay
   * - ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 1 each
     - the complex gates that synthesis uses most (2,365, 1,559 and 2,163 in the detector)
   * - ``sg13g2_mux2_1``
     - 1
     - a 2:1 select, which the netlists build from ``a22oi`` and ``o21ai`` but a fix needs in one cell
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - counters and comparators, 2,792 of them in the detector
   * - ``sg13g2_tielo``
     - 6
     - one for each group of at most eight inputs, the kit's fanout limit

Every input of a spare cell is held low by a tie cell of its module, and every
output is left open. A spare flop has its clock, reset, D, scan enable and scan
in tied to the same tie cell. The clock is tied because the clock tree is
frozen: a spare flop on a clock net would add a sink and load to a released
leaf. The reset is held asserted, so the flop powers up and stays at 0, which
keeps it out of four-state simulation and gives equivalence a constant. Scan
enable and scan in are held low, so the spare flop is on no scan chain and
full scan still covers every functional flop (Test, section Chains). A fix that
takes a spare flop moves its clock pin onto the nearest leaf net of the tree.

Modules are placed by ``flow/spare_plan.py``. It covers every standard-cell
register of the level with modules whose centres lie on a 20 um grid where the
released layout has room, at least four free runs of 18 um within 60 um in x
and 40 um in y, and takes the centre that reaches the most uncovered registers first, so
modules are densest where the registers are. The plan keeps every register
within 175 um, Manhattan, of a module centre, so that 25 um of the 200 um bar
is left for the spread of a module's cells. Centres keep 15 um clear of every
SRAM halo (10 um) and of every channel narrower than 40 um between two macros,
and at the top they stand only in the top's own regions.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 14 14

   * - Figure
     - ``msdd_detector``
     - ``msdd_top``
     - ``msdd_detector_lean``
     - ``msdd_detector_r2``
     - ``msdd_top_r2``
   * - registers
     - 3,639
     - 2,310
     - 3,639
     - 3,639
     - 2,311
   * - modules (cells)
     - 28 (588)
     - 32 (672)
     - 26 (546)
     - 31 (651)
     - 33 (693)
   * - tie nets
     - 168
     - 192
     - 156
     - 186
     - 198
   * - spare area
     - 8,230 um2, 1.72%
     - 9,406 um2, 3.79%
     - 7,642 um2, 1.64%
     - 9,112 um2, 1.95%
     - 9,699 um2, 3.92%
   * - farthest register from a module centre
     - 179.6 um
     - 184.6 um
     - 185.5 um
     - 184.1 um
     - 188.2 um

The top's registers lie in strips 3.4 mm long, in the queue column, the south
and north strips and the collector strip. Reaching all of them takes 32
modules, which is 4,438 um2 (1.79 points) more than 2% of the top's
standard-cell area, so the reach stands and the top's area bar is 4%.
Release 2.0's top, 64 um taller, takes 33 modules (3.92% of its 247,682 um2
of cells) for the same reach; that is the least that the plan's 175 um
reach allows, and the area bar stays at 4%.

Release 2.0's spare stage keeps each spare input pin's free Metal2 track
0.6 um clear of the released wires beside it, where releases 1.2 to 1.4 kept
0.35 um (``SPARE_VIA_ROOM``): at 0.35 um the router took a released wire's
track into two spare pins of the detector and one of the top, and left
shorts in the tie routes (``runs/release_2_0.rst``).

Spare instances are named ``spare_<module>_<cell>``, for example
``spare_m07_flop0``, ``spare_m07_nand2_0`` and ``spare_m07_tie3``, and their tie
nets ``spare_<module>_low<n>``. The hand-off views list every spare cell with
its place, orientation and tie net (Integration, section Spare cells).

The stage places each cell of a module at the free site nearest the module
centre whose Metal1 meets no released wire and whose input pins each keep a
free Metal2 track. It then routes only the tie nets, in a scratch copy of the
database in which every released wire near a module is an obstruction, and
encodes those routes into the placed database. No released net is rerouted.

The stage checks a free Metal2 track over input pins alone, since outputs are
open while a cell is spare. Release 1.3's fix found the output of
``spare_m28_inv0`` shut in by released Metal2 wiring and took
``spare_m28_inv1`` in its place, so check an output's access before you map a
function onto a spare.

Release 1.1's ECO changed 52 cells beside ``u_ingest.dropped``. Three modules
have their centres within 200 um of those registers (``m16`` at 25 um,
``m00`` at 155 um and ``m28`` at 178 um). Cell for cell they could have
carried 17 of the 52: 6 of the 16 ``nand2``, 3 of the 13 ``o21ai``, both
``nor2``, the 3 inverters and the ``xor2``, ``xnor2`` and ``a21oi``. They
lack 10 ``nand2``, 10 ``o21ai``, the 10 ``nor2b`` (each a ``nor2`` and an
inverter), 2 ``nand2b``, a ``nand3``, an ``and2`` and an ``a21o``. A change of
that size still needs new base layers, and the spares serve fixes of a few
gates.

.. figure:: images/msdd_detector_spares_route.png

   The routed detector with its spare modules named at their centres, drawn
   by ``make doc-image LEVEL=msdd_detector_spares``.

.. figure:: images/msdd_top_spares_route.png

   The routed top with its spare modules named at their centres, drawn by
   ``make doc-image LEVEL=msdd_top_spares``.

.. figure:: images/msdd_detector_lean_route.png

   Release 1.4's lean detector, routed, with its 26 spare modules named at
   their centres, drawn by ``make doc-image LEVEL=msdd_detector_lean``.

``make LEVEL=LEVEL check-spares`` measures the reach and the spare area of a
spare level from its routed DEF (``checks/spare_check.py``) and fails past the
bars, and ``make LEVEL=LEVEL check-spares-selftest`` shows it failing on a copy
with one module taken out, and on a copy whose module has its flops taken.
From release 1.3 the check counts free spares alone: a spare whose pins a
metal-only fix moved onto functional nets is listed apart, and a module
reaches a register only while it holds a free flop.

.. figure:: images/msdd_top_metal_eco_detail.png

   Release 1.3's fix around module m28: the ten spare cells that it takes
   and its new nets highlighted, drawn by ``make doc-image
   LEVEL=msdd_top_metal_eco``, which also draws the whole top as
   ``images/msdd_top_metal_eco_route.png``.
