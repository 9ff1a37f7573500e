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
     - 0.55 to 0.72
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
