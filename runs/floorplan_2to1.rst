Reshaping both floorplans to 2:1
================================

The first placed top was 3.947 x 1.459 mm, 2.7 times as wide as it was tall,
because the detector instance was 0.787 x 1.179 mm with the survivor memory
beside the buffer pair. The specification asks for about 2:1.

The instance core was kept at the area that the placed netlist needs for 62%
utilization (0.932 mm2) and its width was solved for a 2:1 top, which gave
1,393 sites (668.64 um). The survivor memory moved onto the buffer pair, back
to back with the upper buffer and with its pins still facing the engines,
because side by side the two SRAMs need at least 0.70 mm of width. The data
pins moved to the lane east of the pair, and the queue column was first
trimmed to 528 um. The derivation is in the floorplan chapter.

Global routing later widened the pair channels of both levels and the queue
column (see ``runs/route_channels.rst``), which left the top at 2.04:1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - top die
     - 3946.56 x 1459.08 um (2.70:1)
     - 3472.32 x 1701.00 um (2.04:1)
   * - instance die
     - 787.20 x 1179.36 um
     - 668.64 x 1421.28 um
   * - instance placed utilization
     - 0.638
     - 0.624
   * - top placed utilization
     - 0.755
     - 0.752
   * - instance channels
     - 36 um
     - 36 um

From ``build/msdd_detector/logs/check.log`` after the change::

  pass: utilization 0.624 ((454660 + 127104) / 931698 um2), allowed 0.55 to 0.72
  pass: u_traceback.u_survivor_memory.u_macro (MX) has its pins on the top edge

The first placement of the new top missed recovery by 0.53 ns on the reset
from ``u_core_reset`` to the east bus stages. That path went away when the
RTL released the core reset locally at each bus stage, and it was not covered
by any flow setting.
