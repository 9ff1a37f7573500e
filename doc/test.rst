Test
====

Drafthorse-MSDD, ``msdd_top``, is the multiple-symbol differential GMSK
detector of a satellite AIS receiver. It holds a queue of eight SRAMs and four
hardened detector instances (``u_det0`` to ``u_det3``) with three SRAMs each.
Every flop of both levels is a scan flop, stitched into 56 chains, and the 20
SRAMs are tested by a March C- memory BIST that runs on all of them at once.
Your test controller drives both from the test pins on the north edge of the
block, and reads the BIST result from the pins or over APB.

Ports, registers and the functional side of the BIST are specified in
:doc:`interface`. Pin placement, clocks, resets and the port budgets of the
whole block are in :doc:`integration`. Every figure below names the run that
produced it. Unless a figure names another run, it comes from the release
run at commit ``1da6201`` (``make signoff`` from a clean checkout), whose flow
stages and settings are those of commit ``f407f4f``.

Test pins
---------

The test pins lie on the north edge between 610 and 3450 um from the
north-west corner, on Metal4. Each input is assumed to be driven by
sg13g2_buf_4 and each output to carry 10 fF. A budget is the delay outside the
block, counted from the mean clock arrival at the top's registers (see Clocks
in :doc:`integration` for that arrival at each corner), and is the same in
every mode.

.. list-table::
   :header-rows: 1
   :widths: 18 6 22 30 24

   * - Pin
     - Dir
     - Clock
     - Budget (ns)
     - Idle value
   * - ``test_mode``
     - in
     - none, static in each mode
     - not timed
     - 0
   * - ``scan_en``
     - in
     - none, static in each mode
     - not timed
     - 0
   * - ``scan_in[54:0]``
     - in
     - ``clk``
     - input 16.0 max, 0.0 min
     - 0
   * - ``scan_in[55]``
     - in
     - ``pclk``
     - input 16.0 max, 0.0 min
     - 0
   * - ``scan_out[54:0]``
     - out
     - ``clk``
     - output 16.0 max, 0.0 min
     - the last flop of the chain, toggling in functional use
   * - ``scan_out[55]``
     - out
     - ``pclk``
     - output 16.0 max, 0.0 min
     - as above
   * - ``bist_start``
     - in
     - asynchronous, synchronized into ``clk``
     - 20.0 to the first synchronizer stage, no hold check
     - 0
   * - ``bist_done``
     - out
     - ``clk`` register
     - 20.0 from the register, hold checked
     - 0 after a core reset
   * - ``bist_fail``
     - out
     - ``clk`` register
     - 20.0 from the register, hold checked
     - 0 after a core reset, then the result of the last session

``test_mode`` and ``scan_en`` are held at a constant by case analysis in every
mode (0 in ``func`` and ``bist``, 1 in ``shift``), so no path from them is
timed. Change them only while both clocks are stopped, and leave at least one
shift period before the next clock edge. The 20 ns bounds on the BIST pins
include a 16 ns budget outside the block and leave 4 ns between the pin and
its register. Drive ``scan_in`` to 0 whenever you do not shift, so that no
input floats.

Scan
----

The chains run at 25 MHz. The ``shift`` mode of the constraints times every
chain with ``clk`` and ``pclk`` at 40 ns and ``test_mode`` and ``scan_en`` at 1.
No chain holds flops of both clocks, so the two shift clocks need no phase
relation. In shift, ``scan_en`` forces every engine clock gate on. The SRAMs
are not on any chain.

A pattern runs as follows:

1. With both clocks stopped, set ``test_mode`` to 1 and hold ``rst_n`` and
   ``presetn`` at 1.
2. Set ``scan_en`` to 1 and shift with ``clk`` and ``pclk`` at 40 ns. All 56
   chains shift together, so 304 cycles load the longest chain.
3. Stop the clocks and set ``scan_en`` to 0, with ``test_mode`` held at 1.
4. Capture with one clock pulse, and stop the clocks again.
5. Set ``scan_en`` to 1 and shift the response out while the next pattern
   shifts in.

When you leave test, set ``scan_en`` and then ``test_mode`` to 0 with the
clocks stopped, and apply both resets at their minimum lengths (Resets in
:doc:`integration`) before functional use, because every flop still holds
the last pattern.

In shift, drive ``scan_in`` so that it changes no earlier than the reference
edge and has settled 16 ns after it. Sample ``scan_out`` between 24 ns after
one edge and the next edge. The reference edge lags the ``clk`` and ``pclk``
pins by the mean register arrival. Flat timing of the top with its four
instances in ``shift`` leaves at least +21.649 ns of setup on every scan path
(``scan_out[54]`` at the slow corner) and meets hold on every path at the fast
corner (``make check-flat-timing`` in the release run). The hold
margins through the instances' scan pins and at the top's outputs are given
in Detector instance budgets and Top port budgets of :doc:`integration`. Only
the 0 ns output budget is part of the hand-off, so never strobe a
``scan_out`` after the clock edge that follows its cycle.

Capture is not a timed mode of its own. With ``test_mode`` at 1 and
``scan_en`` at 0 every flop takes its functional input, and ``func`` times
those paths at 6.51 ns on ``clk`` and 20 ns on ``pclk``, so a capture pulse at
the shift period has more than enough time within one clock domain. The paths
between ``clk`` and ``pclk`` are bounded crossings without a hold check, so
pulse only one of the two clocks in a capture to avoid races across the
crossing. Each SRAM's read data goes straight to its capture register, which
is on a chain, so treat the SRAM outputs as unknown in your patterns. Engine
clock gates follow their functional enables during capture.

Release 2.1 adds clock gates that synthesis infers on the registers that hold
their value most cycles: 99 in each instance and 124 in the top, each a
``sg13g2_slgcp_1`` in front of 8 registers or fewer (Power in
:doc:`integration`). Every gate's test pin takes ``scan_en``, like the engine
gates', so in shift each gate passes every clock edge and every flop behind it
shifts. The layout joins the test pins after the floorplan
(``flow/scan_gates.tcl``), and the stage fails if any gate's test pin is left
off ``scan_en``. The chains are unchanged in number and length, and no gate is
on a chain. In capture, with ``scan_en`` at 0, a gate follows its functional
enable, so a register behind a closed gate keeps its shifted value; the
patterns must take that from the netlist, as for the engine gates. The scan
shift check on release 2.1's routed netlists shifts zeros, a walking one and a
pseudo-random sequence through every chain of the detector and the flat top,
through the gates.

No ATPG patterns or fault-coverage figures come with the block. The chains
were checked by shifting zeros, a walking one and a pseudo-random sequence
through every chain of the detector and of the flat top (``make
check-scan-shift`` on the routed netlists of the release run),
which measured each chain's length.

Chains
~~~~~~

Instance i takes ``scan_in`` and ``scan_out`` indices 12i to 12i + 11 for its
chains 0 to 11. The top's own chains are indices 48 to 55, and the APB flops
form chain 55, which shifts on ``pclk``. The lengths come from the floorplan
check of both levels in the release run's flow, and the scan shift check
measured the same lengths. Release 1.4's lean detector, placed and stitched
anew, has chains of the same lengths (303 or 304 flops, chains 3, 7 and 11
the longer), which ``make check-scan-shift`` measured on its routed netlist
in the release 1.4 run. Release 2.0's detector and top, placed and stitched
anew on the new outline, have the chain lengths of the table too: 303 or
304 flops in each instance's 12 chains (3, 7 and 11 the longer), 290 in each
of the top's chains 48 to 54 and 281 in chain 55, where the ``ACCESS_ERROR``
register of the folded RTL sits among the APB flops (release 2.0 run,
``runs/release_2_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 34 10 12 12

   * - Scan port index
     - Level and instance
     - Chain
     - Clock
     - Length
   * - 0, 12, 24, 36
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 0
     - ``clk``
     - 303
   * - 1, 13, 25, 37
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 1
     - ``clk``
     - 303
   * - 2, 14, 26, 38
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 2
     - ``clk``
     - 303
   * - 3, 15, 27, 39
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 3
     - ``clk``
     - 304
   * - 4, 16, 28, 40
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 4
     - ``clk``
     - 303
   * - 5, 17, 29, 41
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 5
     - ``clk``
     - 303
   * - 6, 18, 30, 42
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 6
     - ``clk``
     - 303
   * - 7, 19, 31, 43
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 7
     - ``clk``
     - 304
   * - 8, 20, 32, 44
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 8
     - ``clk``
     - 303
   * - 9, 21, 33, 45
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 9
     - ``clk``
     - 303
   * - 10, 22, 34, 46
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 10
     - ``clk``
     - 303
   * - 11, 23, 35, 47
     - ``msdd_detector``, ``u_det0`` to ``u_det3``
     - 11
     - ``clk``
     - 304
   * - 48
     - ``msdd_top``
     - 48
     - ``clk``
     - 290
   * - 49
     - ``msdd_top``
     - 49
     - ``clk``
     - 290
   * - 50
     - ``msdd_top``
     - 50
     - ``clk``
     - 290
   * - 51
     - ``msdd_top``
     - 51
     - ``clk``
     - 290
   * - 52
     - ``msdd_top``
     - 52
     - ``clk``
     - 290
   * - 53
     - ``msdd_top``
     - 53
     - ``clk``
     - 290
   * - 54
     - ``msdd_top``
     - 54
     - ``clk``
     - 290
   * - 55
     - ``msdd_top``
     - 55
     - ``pclk``
     - 281 (280 before release 1.3)

Each instance holds 3,639 scan flops and the top 2,311 of its own, 16,867 in
all (2,310 and 16,866 before release 1.3). Which flops make up a chain depends on the layout, because the chains
are stitched by location after the first placement. Take the order of each
chain from the routed netlist of the layout you test (Hand-off views in
:doc:`integration`).

Full scan covers every functional flop. From release 1.2 both levels also
hold spare flops (Spare cells in :doc:`floorplan`), which hold no state of the
design and lie on no chain: their scan enable, scan in, clock, reset and D
are tied low, so each stays reset at 0. Each instance holds 56 spare flops
(``spare_m00_flop0`` to ``spare_m27_flop1``), 224 in the four instances, and
the top 64 of its own (``spare_m00_flop0`` to ``spare_m31_flop1``). The scan
shift check counts them apart from the chains, and the floorplan check fails
if a spare flop's scan enable is neither tied low nor on the scan enable tree.

Release 1.3 takes one of the top's spare flops, ``spare_m28_flop0``, as the
``ACCESS_ERROR`` register (``STATUS`` bit 6). It is clocked by the ``pclk``
tree, reset with the APB domain and stitched into chain 55 between
``u_cdc.copy[43]`` and ``u_apb.apb_prdata[19]``: its scan input is the output
of ``u_cdc.copy[43]``, and its output feeds the scan input of
``u_apb.apb_prdata[19]``. Chain 55 thus holds 281 flops, and every other
chain keeps its order. The top holds 63 free spare flops from release 1.3.

Release 2.0's levels carry spare cells to the same plan on the new outline:
62 spare flops in each instance (``spare_m00_flop0`` to
``spare_m30_flop1``), 248 in the four, and 66 in the top
(``spare_m00_flop0`` to ``spare_m32_flop1``), all free. ``ACCESS_ERROR`` is
a register of the RTL there, on chain 55.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

Every reset synchronizer of both levels (``msdd_reset_sync``) hands its reset
port straight to the flops of its domain while ``test_mode`` is 1, in place
of its synchronized release. ``rst_n`` and ``presetn`` then reach every flop's
asynchronous reset directly, so you control them like any scan input. Hold
both at 1 while you shift and capture. A low pulse on both, with
``test_mode`` at 1, clears every flop that has a reset at once. The two
synchronizers in the clock-domain crossing that show each domain the other's
reset sample a flag register of the other domain, not its reset port, so they
need no bypass, and they shift like every other flop.

Memory BIST
-----------

A session runs March C- with a solid and a checkerboard background on all 20
SRAMs at once. The sequencer at the top tests the eight queue SRAMs, and the
sequencer in each instance tests its two sample buffers and its survivor
memory. Each macro is tested through its own BIST port, so no test logic sits
on its functional pins. A session started from the pins runs in the ``clk``
domain alone. Run it with ``clk`` at 153.6 MHz, the period that the ``bist``
mode times, to test the macros at speed. A session starts on a rise of
``bist_start`` or on a write of 1 to ``BIST_CTRL`` over APB, and a start
request during a session is ignored.

Handshake
~~~~~~~~~

The pins follow a four-phase handshake:

1. With ``bist_done`` at 0, or after a session started over APB, raise
   ``bist_start`` and hold it at 1. The block synchronizes it into ``clk`` and
   starts one session on its rise. A rise of ``bist_start`` starts a session
   whatever ``bist_done`` shows, unless a session runs.
2. At the end of the session ``bist_fail`` settles at least two ``clk``
   cycles before ``bist_done`` rises, so a controller that synchronizes both
   pins never reads a stale fail with a new done.
3. Read ``bist_fail`` once you have seen ``bist_done`` at 1, then lower
   ``bist_start``.
4. ``bist_done`` falls once the fall of ``bist_start`` has passed the
   synchronizer. Wait for it before you raise ``bist_start`` again.

The testbench's ``bist`` run measures 5,145 ``clk`` cycles from the rise of
``bist_start`` to the rise of ``bist_done`` on an idle block, about 33.5 us,
against a bound of 6,000 (whole sign-off runs of the release run), and 5,141
cycles from the end of a ``BIST_CTRL`` write (``bist`` run on the RTL as this
guide describes it). The same session on the flat netlist of the release run
takes the same number of cycles with every macro passing (``make
check-bist-netlist``). In the bench, ``bist_done`` falls within 8 cycles of the
fall of ``bist_start``.

``bist_fail`` is the OR of the 20 fail bits. It returns to 0 when a session
starts and holds its value from the end of that session until the next
starts. After a session started over APB, ``bist_done`` rises at the end and
stays 1 until the next session starts. A ``bist_start`` that is already 1 when
the core leaves reset starts no session, so lower it and raise it again. A core
reset (``rst_n``) ends a session and clears both result pins, while an APB
reset (``presetn``) alone lets it run to its end.

Fail bits
~~~~~~~~~

Each macro has one fail bit, which is set when any read of the session
differs from the expected data. Over APB, ``BIST_RESULT`` holds the 20 bits
of the last session, and ``STATUS`` has ``BIST_BUSY``, ``BIST_DONE`` and
``BIST_FAIL``. ``BIST_CTRL`` starts a session and ``DISCARDED`` counts the
bursts that starts have cost. The offsets and bit layout are in Registers of
:doc:`interface`. The copies in the APB domain follow the core within 16
``pclk`` cycles. After a session from the pins, wait that long after
``bist_done`` rises before you read ``BIST_RESULT``. After a start over APB,
poll ``STATUS`` until ``BIST_DONE`` is 1, which it never shows for an older
session. From release 1.3 every ``STATUS`` read also returns and clears
``ACCESS_ERROR`` (bit 6), so a controller that polls must check that bit in
each value it reads.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Bit
     - Macro instance
     - Macro
   * - 0 to 7
     - ``u_queue.g_slot[0].u_sram.u_macro`` to
       ``u_queue.g_slot[7].u_sram.u_macro``, one bit each in order
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 8
     - ``u_det0/u_buffer.g_bank[0].u_sample_memory.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 9
     - ``u_det0/u_buffer.g_bank[1].u_sample_memory.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 10
     - ``u_det0/u_traceback.u_survivor_memory.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
   * - 11
     - ``u_det1/u_buffer.g_bank[0].u_sample_memory.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 12
     - ``u_det1/u_buffer.g_bank[1].u_sample_memory.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 13
     - ``u_det1/u_traceback.u_survivor_memory.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
   * - 14
     - ``u_det2/u_buffer.g_bank[0].u_sample_memory.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 15
     - ``u_det2/u_buffer.g_bank[1].u_sample_memory.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 16
     - ``u_det2/u_traceback.u_survivor_memory.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
   * - 17
     - ``u_det3/u_buffer.g_bank[0].u_sample_memory.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 18
     - ``u_det3/u_buffer.g_bank[1].u_sample_memory.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - 19
     - ``u_det3/u_traceback.u_survivor_memory.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist

The netlist BIST check plants a stuck cell in the survivor memory of
``u_det2`` and sees ``BIST_RESULT`` read 0x10000, bit 16 alone, with
``bist_fail`` at 1.

A start during traffic
~~~~~~~~~~~~~~~~~~~~~~

A session start is a mode change, and the functional traffic pays for it.
``in_ready`` falls at once and an open burst at the west port is dropped.
Dispatch stops, and a result that the collector has already granted is sent
whole, so the east stream never carries part of a result. The instances then
drop every burst they hold and the queue is emptied. Each burst lost this way
counts once in ``DISCARDED``. After the session the block is idle with an empty
queue, and ``in_ready`` returns to 1. The steps are listed in Memory BIST of
:doc:`interface`.

Because a granted result is finished first, a session started during traffic
can end a little later than on an idle block. In the bench's
``bist_grant`` run, which starts sessions near each result grant, the longest
took 5,163 cycles from the rise of ``bist_start``, within the same bound. The
``bist_traffic`` run starts sessions with a burst open, one dispatching and
four searching, over APB with every instance searching, and during reruns and
tracebacks, and checks every count and result afterwards. Both passed in the
whole sign-off runs of the release run. From release 1.3.1 both runs also
time sessions and core resets from each instance's header at the east port,
in its search, rerun, traceback and send, down to the last word of a result,
and a start 20 cycles or more before a header loses that result while one 6
cycles or less before lets it through. A start over APB counts from the end of
the ``BIST_CTRL`` write's setup phase, and reaches the core one ``clk`` cycle
later than a rise of ``bist_start``. To lose no bursts, stop the sender and
start a session once ``STATUS`` shows ``IDLE``.
