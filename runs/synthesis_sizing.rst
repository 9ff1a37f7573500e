First synthesis and the engine count
====================================

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the
team's synthesis script, registers kept as written, before scan insertion.
The sizing rule is to set ``ENGINES`` within its accepted range of 1 to 2 so
that the whole design comes nearest the planned 138,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Netlist
     - Cells
     - Flops
     - Source
   * - ``msdd_detector``, E = 2
     - 46,904
     - 6,162
     - detector synthesis at commit 7e51224
   * - ``msdd_detector``, E = 1
     - 25,393
     - 3,639
     - the same RTL with ``ENGINES`` = 1
   * - ``msdd_top`` without the instances
     - 5,507
     - 2,277
     - top synthesis at commit 96fe45d, instances as black boxes

The whole design is 4 x 46,904 + 5,507 = 193,100 cells at E = 2 and
4 x 25,393 + 5,507 = 107,100 cells at E = 1. E = 1 lies 31,000 cells from
138,000 and E = 2 lies 55,000 above it, so ``ENGINES`` is set to 1.

At E = 1 an instance takes 8,192 + 2,048 + 256 cycles and under 96 more per
burst (10,535 measured in the detector's unit bench), so four instances give
4 x 153.6e6 / 10,535 = 58,300 bursts per second against the payload's peak of
48,000. The uncontended latency bound becomes 8,192 + 2,800 = 10,992 cycles.

The plan estimated 30,000 cells per instance and 18,000 at the top. The
instance at E = 2 is 56% over its estimate because each engine needs about ten
real multiplications per hypothesis step and 1,280 state-metric flops, and the
top is 69% under its estimate because its units are plain registers, counters
and eight SRAM wrappers. Synthesis estimated the top's worst path at -0.83 ns
(from ``presetn`` into the configuration registers of the CDC), which is left
to placement and the RTL owner.
