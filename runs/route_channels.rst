Global route overflow at the SRAM pin channels
==============================================

The first global route of the reshaped detector overflowed by 367 tracks on
151 gcell edges, all at the east mouth of the channel between the two sample
buffers (x 389 to 418 um, y 122 to 180 um). The buffers face each other across
that channel, so their wrapper registers sit in it and every signal of both
wrappers leaves through its east end, because the SRAMs close Metal1 to Metal4
above and below. At 47.5 um the channel was about 90% full of wrapper
registers alone. The top showed the same overflow at its four queue pair
channels, 1,132 tracks in all, and then on vertical layers in the lane east of
the queue stack and in the 4.8 um die margin west of it, where the wires from
the north strip and the west pins pass the stack.

The channels were widened until the route closed: 77.8 um in the detector and
96.7 um at the top, where the dispatch multiplexer of all eight read words
settles in the middle channels. The top's west pins moved below the stack, the
stack moved 15 um off the west core edge, the queue column grew from 528 to
600 um and the top's placement density fell from 0.80 to 0.65. The routing
reserve became 45% on Metal2, 35% on Metal3 and 10% above at both levels, and
the groute stage now routes the final netlist once more from scratch after
repair and antenna diodes, because the incremental updates left single tracks
over on a few edges.

Two ideas made it worse and were dropped: a 50% density limit over the
detector's channel pushed the wrapper registers away from their pins (1,560
tracks over), and closing TopMetal1 over the queue SRAMs pushed the
north-south wires into the lane (1,776 tracks over). The router's own lines
for these runs are kept in ``tools/log_excerpts.rst``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Overflow of the first global route (tracks)
     - ``msdd_detector``
     - ``msdd_top``
   * - 47.5 um channels, first reserve
     - 367
     - 1,132
   * - 58.9 um channels
     - 58
     - (not run)
   * - 77.8 um channels
     - 2
     - 125 (with density 0.65)
   * - west pins below the stack
     - (none)
     - 8
   * - final settings, every route of the stage
     - 0
     - 0

After the change both levels route in detail with no rule violation and no
antenna violation (``route_check_func.log``)::

  pass: every signal net with two or more pins is routed
  pass: no router rule violations
  pass: no antenna violations

The wider channels cost the top 0.04 of its outline ratio. Whether the
channels could be narrower again with the dispatch logic held in the lane was
not tried.
