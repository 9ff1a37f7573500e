Drafthorse-MSDD specification
=============================

Drafthorse-MSDD is the multiple-symbol differential GMSK detector of a
satellite AIS receiver. It takes candidate bursts of 256 symbol-spaced complex
samples from the burst search, queues up to eight of them and runs each one
through one of four identical detector instances. An instance tries 32 Doppler
hypotheses with an 8-state noncoherent trellis, keeps the hypothesis with the
best total metric, reruns it while writing survivors, traces back and sends 256
decided bits east with a header. The block is built in IHP SG13G2. The core
clock is 153.6 MHz, 16,000 times the 9,600-baud AIS symbol rate, and timing is
signed off at the slow corner (1.08 V, 125 C) with hold also at the fast
corner.

The ports, streams, registers, BIST handshake and resets are specified in
:doc:`interface`. The arithmetic of the detector is specified in
:doc:`algorithm`, and the timing constraints in :doc:`constraints`.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - Level
     - Module
     - Copies
     - Contents
   * - Top
     - ``msdd_top``
     - 1
     - Ingest, queue (8 SRAMs), dispatch, bus stages, collector, APB, CDC,
       BIST for the queue
   * - Hardened partition
     - ``msdd_detector``
     - 4 (``u_det0`` to ``u_det3``)
     - Port registers, burst sequencer, ping-pong buffer (2 SRAMs), engines,
       best-hypothesis tracker, traceback (1 SRAM), result, BIST for its
       macros

The sizing parameter is ``ENGINES`` (E) in ``msdd_pkg``, accepted from 1 to 2.
The design is built at E = 1, the value nearest the planned 138,000 cells
at the first synthesis (``runs/synthesis_sizing.rst``). The parameter is never
overridden at instantiation.

Throughput and latency
----------------------

An engine interleaves eight hypotheses and takes one trellis step per cycle,
so each hypothesis advances one symbol every 8 cycles. A pass gives each
engine eight hypotheses, and a burst needs 32 / (8E) passes of 256 steps x 8
cycles.

.. list-table:: Cycles per burst in one instance
   :header-rows: 1
   :widths: 40 20 20

   * - Phase
     - E = 2
     - E = 1
   * - SEARCH, 8,192/E
     - 4,096
     - 8,192
   * - RERUN of the winner, 256 x 8
     - 2,048
     - 2,048
   * - TRACE, 256 reads
     - 256
     - 256
   * - Pipeline fill, hand-over and SEND
     - under 96
     - under 96
   * - Total, within 8,192/E + 2,400
     - under 6,496
     - under 10,592

LOAD of the next burst overlaps SEARCH of the current one, because the two
sample buffers work in ping-pong. Four instances at 6,496 cycles a burst give
4 x 153.6e6 / 6,496 = 94,600 bursts per second at E = 2 (58,000 at E = 1),
against the payload's peak of 48,000 (3,000 bursts per second at four timing
offsets through four interference-cancellation passes). The workload run of
the testbench measures 58,336 bursts per second at E = 1.

Without contention, a burst's last decided bit must leave the east edge within
8,192/E + 2,800 cycles of its last sample entering the west edge. The queue is
store-and-forward, so the path is 256 cycles of dispatch, a few bus stages,
the instance's own time and nine words of output. At E = 1 the bench measures
10,819 cycles against 10,992. At E = 2 it would be about
256 + 8 + 6,496 + 20 = 6,780 cycles against 6,896, which leaves over 100
cycles. Round-robin dispatch finds the instance in turn idle whenever no other
burst contends (design review finding R1).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 16 16

   * - Clock
     - Domain
     - ``func``
     - ``bist``
     - ``shift``
   * - ``clk``
     - Core
     - 6.51 ns
     - 6.51 ns
     - 40 ns
   * - ``pclk``
     - APB, asynchronous to ``clk``
     - 20 ns
     - 20 ns
     - 40 ns

In ``shift`` the tester drives ``clk`` and ``pclk`` at 25 MHz with ``test_mode``
and ``scan_en`` at 1, and every flop shifts. In ``bist`` the memory BIST owns
all 20 macros and the datapath is idle. The instance has ``clk`` only. Its
configuration arrives already in the core domain.

The configuration crosses from ``pclk`` to ``clk`` as one set, held stable
while a four-phase request and acknowledge cross through two-flop
synchronizers. Status returns the same way and is refreshed continuously. The
BIST start pin and the APB start request enter the core through synchronizers.

Top data flow
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``msdd_ingest``
     - West valid/ready receiver. Checks framing, writes a queue slot word by
       word and counts accepted and dropped bursts.
   * - ``msdd_queue``
     - Eight 256x32 SRAMs, one burst per slot, with the descriptor of each slot
       and a FIFO of slot numbers in arrival order.
   * - ``msdd_dispatch``
     - Sends queued bursts in arrival order to instance n mod 4, 256 words at
       one per cycle on the sample bus.
   * - ``msdd_bus_stage``
     - One register stage of the sample bus and of the result bus at each
       instance, placed in the south strip.
   * - ``msdd_collect``
     - Grants one finished instance at a time and forwards its nine words east.
   * - ``msdd_apb``, ``msdd_regs``
     - APB3 slave and register file in the ``pclk`` domain.
   * - ``msdd_cdc``
     - Configuration into the core, status back, BIST start.
   * - ``msdd_bist``
     - March C- sequencer and per-macro comparators, one at the top for the
       queue and one in each instance.

Detector data flow
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``msdd_detector``
     - Port registers and the burst sequencer (LOAD, SEARCH, RERUN, TRACE,
       SEND). The configuration is copied when SEARCH starts.
   * - ``msdd_buffer``
     - Two ping-pong 256x32 SRAMs. One loads the next burst while the other is
       read.
   * - ``msdd_nco``
     - Derotator of one engine: a 32-bit phase accumulator for each of its
       eight hypotheses, a quarter-wave sine table and a complex multiplier.
   * - ``msdd_engine``
     - Eight hypotheses interleaved, one trellis step per cycle, eight states.
   * - ``msdd_best``
     - Best total metric and its hypothesis over all passes.
   * - ``msdd_traceback``
     - Writes survivors to the 256x16 SRAM during RERUN and traces back.
   * - ``msdd_result``
     - Holds the header and 256 decided bits and sends them when granted.

The recursion of one hypothesis closes every 8 cycles, so the loop of branch
metrics, add-compare-select, best-state pick, normalization and reference
update is pipelined into at most eight stages. Derotation, the scaled sample
that feeds the reference and the running totals stay outside the loop.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 40 10 20 30

   * - Macro
     - Count
     - Where
     - Use
   * - RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um)
     - 8
     - Top
     - Burst queue
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2 per instance
     - Instance
     - Ping-pong sample buffers
   * - RM_IHPSG13_1P_256x16_c2_bm_bist (236.80 x 118.78 um)
     - 1 per instance
     - Instance
     - Survivors, one word per step

Every macro sits behind a wrapper (``msdd_sram_256x32``, ``msdd_sram_256x16``)
that holds its launch registers and its read capture register. The macro's
clock-to-output is 5.13 to 5.30 ns at the slow corner, so ``A_DOUT`` goes
straight to the capture register. The read path then has
6.51 - 0.20 (uncertainty) - 5.2 (clock to output) - 0.1 (setup) = about 1.0 ns
for the wire, the OCV derate and the skew between the macro clock and the
capture clock. The capture register is placed at the pins and the macro clock
must not arrive late. Hold into the macro inputs is about 0.9 ns at the slow
corner and 0.36 ns at the fast one, against a launch clock-to-output of 0.34
and 0.16 ns, so each timed macro input needs about two delay cells, placed in
the pin channel.

BIST uses the macro's own ``A_BIST_*`` port, so no multiplexer is added to the
functional pins, and compares the functional capture register's output one
cycle later. ``A_CLK`` and ``A_BIST_CLK`` share one clock net, which is never
gated. ``A_DLY`` is tied to 1 and the unused byte masks are tied high. The
BIST enable changes only with both memory enables low for a cycle on each
side, as the macro datasheet requires.

Floorplan
---------

The top is a rectangle about twice as wide as it is tall. Samples and the
clock enter at the west edge, decisions leave at the east edge, and APB and
test pins are on the north edge.

::

   N  APB at the west end, test pins spread along the edge
   +----------+---------------------------------------------------+
   | APB, CDC | north strip: configuration, BIST broadcast, scan  |
   |----------+-------+   +-------+   +-------+   +-------+       |
   | queue    | det0  |   | det1  |   | det2  |   | det3  |       |
  W| 4 facing |       |   |       |   |       |   |       |  coll.|E
   | pairs of |       |   |       |   |       |   |       |       |
   | SRAMs    +-------+   +-------+   +-------+   +-------+       |
   | ingest   | south strip: sample bus east, result bus east     |
   +----------+---------------------------------------------------+

The four instances stand in a row with plain routing channels of at most
40 um between them. Both buses run in the south strip with one register stage
at each instance, so no hop is longer than about 1 mm. The instance's data
pins face the south strip and its configuration and test pins face the north
strip. The queue column holds the eight SRAMs as four pairs facing a shared
pin channel, where the ingest and dispatch logic sits.

Inside an instance the ping-pong pair sits in the south part with pins facing a
shared channel, the 256x16 beside them with its pins facing north, and the
engines fill the north part. The instance cannot be narrower than about
0.70 mm (a 256x32 and the 256x16 side by side with a gap). Over the SRAMs only
Metal5 is free for signals.

Instances are placed at 62% utilization, (cells + macros) / core. The first
outline is sized by flop count: about 5,500 scan flops at 64 um2 (0.35 mm2),
24,500 other cells at 11 um2 (0.27 mm2), 15 to 20% for the clock tree, repair
and hold cells (0.73 mm2 in all) and 0.13 mm2 of macros, over 0.62, give
1.38 mm2, about 0.80 x 1.72 mm. The top row then needs about 0.50 mm for the
queue column, 4 x 0.80 mm of instances, 3 x 0.04 mm of channels and a
0.06 mm collector strip with margins, about 3.9 mm, and the strips add about
0.2 mm to the instance height, so the die is about 3.9 x 1.95 mm. These plan
figures are replaced by measured ones in :doc:`floorplan` and are fixed at RTL
freeze.

RTL freeze
----------

The RTL is frozen as it stands at commit ``0a8902f``, the last commit that
changed ``rtl/``; the freeze was declared in the commit that added this
section. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

The outline that the measured instance area and the top's regions call for,
and that joins the specification's limits at the freeze:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Die, width x height (um)
     - Core, width x height (um)
     - From
   * - ``msdd_detector``
     - 668.64 x 1421.28
     - 659.04 x 1413.72
     - 0.455 mm2 of placed cells and 0.127 mm2 of SRAMs at 62.4%
   * - ``msdd_top``
     - 3472.32 x 1701.00
     - 3462.72 x 1693.44
     - four instances in a row with 36 um channels, the 600 um queue column,
       the 80 um collector strip and the 121 um south and 151 um north strips

:doc:`floorplan` derives both. The reports read before the freeze asked for
no RTL change: every timing, physical and logic check of both levels passed
in the whole sign-off runs, and the flat top meets setup and hold in every
mode. Two readings that the equivalence check flags were left as they are,
because neither can be reached: ``msdd_engine.sv`` indexes its five rotation
multiples with a 3-bit select from ``phase_4``, which every clock edge loads
with a sum of at most 8, so from the first edge on the select stays within 0
to 4, and ``msdd_result.sv`` reads its 256 bits
only for words 1 to 8. The equivalence check treats the values there as
don't care (``tools/README.rst``).

Power
-----

The instance grid has Metal1 rails, Metal5 straps over the SRAMs' Metal4
supply pins, and TopMetal1 straps as the instance's supply pins. Instance
signals use Metal1 to Metal5 only. The top grid has Metal1 rails and TopMetal1
straps in the top's own regions and TopMetal2 straps over everything, which
drop onto the instances' TopMetal1 pins. Top signals may use TopMetal1 outside
the instances. TopMetal2 lines wider than 5 um keep 5 um of spacing where they
run side by side for over 50 um.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add: 1.5% in an instance and 1.5% at the top, in functional mode
and in BIST mode with all 20 macros active.

Clock
-----

``clk`` enters at the west edge. The top tree runs a trunk east along the
south strip with a tap at each instance's ``clk`` pin, and a branch up the
queue column to the north strip. It is balanced against the insertion delay
that the instance's timing views give, and flat timing across both levels
judges the result. Idle engines are clock-gated through ``msdd_clock_gate``
(sg13g2_slgcp_1), whose scan enable forces the clock on during shift. SRAM
clocks are never gated.

Test
----

Scan is full scan with chains of at most 500 flops. Each chain lies wholly
inside one instance (12 chains each) or wholly in the top (8 chains), holds
flops of one clock domain, and never ends on a synchronizer's first stage.
``scan_en`` gets a buffer tree. In ``test_mode`` the reset synchronizers pass
the reset port through. Memory BIST runs March C- with two data backgrounds on
all 20 macros at once, 5,120 operations plus a short start and collect, within
6,000 cycles. No scan or BIST cell sits between a macro's functional pins and
the register that launches or captures them.
