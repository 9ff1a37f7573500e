Timing constraints
==================

Drafthorse-MSDD is timed at two levels. The top, ``msdd_top``, runs on the core
clock ``clk`` and the APB clock ``pclk``. The detector, ``msdd_detector``, runs
on ``clk`` alone and is placed four times as a hardened block, so the top sees
it through its timing views. Each level has its own constraints in
``constraints/msdd_top`` and ``constraints/msdd_detector``, one file for each
of the modes ``func``, ``bist`` and ``shift``. Setup is signed off at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners, with parasitics
extracted from the layout.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 14

   * - Clock
     - Level
     - ``func``
     - ``bist``
     - ``shift``
   * - ``clk``
     - both
     - 6.51 ns
     - 6.51 ns
     - 40 ns
   * - ``pclk``
     - top
     - 20 ns
     - 20 ns
     - 40 ns

Every clock has 0.2 ns of setup uncertainty and 50 ps of hold uncertainty in
every mode. Cell and net delays are derated by 5% early and late for on-chip
variation. ``clk`` and ``pclk`` are asynchronous in every mode. The tester
drives both at 25 MHz in ``shift``, but no chain holds flops of both domains,
so nothing relies on their phase.

Files
-----

Each mode file sets the periods and case analysis of its mode and then sources
the parts of its level. The order matters, because the port budgets are
measured from the clock tree and the helper that does this must run after the
clocks, the case analysis and the loads are set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``clocks.sdc``
     - Clocks, uncertainty and derates
   * - ``ports.sdc``
     - Input drivers, output loads and the budget of every port, by interface
   * - ``crossings.sdc`` (top)
     - Bounds between ``clk`` and ``pclk``, on the resets and on the BIST pins
   * - ``resets.sdc`` (detector)
     - Bound on the raw reset
   * - ``scan.sdc``
     - Scan ports at speed, sourced in ``func`` and ``bist`` only
   * - ``func.sdc``, ``bist.sdc``, ``shift.sdc``
     - The modes

The layout flow reads ``func.sdc`` of its level. The sign-off configurations
``signoff/msdd_top.toml`` and ``signoff/msdd_detector.toml`` read all three
modes.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 26 42

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Macro pins
     - Timed at speed
   * - ``func``
     - 0
     - 0
     - free
     - Every functional path, and BIST sessions started over APB
   * - ``bist``
     - 0
     - 0
     - ``A_MEN`` = 0, ``A_BIST_EN`` = 1
     - The BIST sequencer, the ``A_BIST_*`` port of each macro, the read path
       to the capture register and the comparators
   * - ``shift``
     - 1
     - 1
     - free
     - Scan chains and test pins at 40 ns

In ``bist`` the sequencer of each level owns every macro of that level for the
whole session, and the wrapper holds the functional enable low. Case analysis
therefore sets ``A_MEN`` to 0 and ``A_BIST_EN`` to 1 on every macro. The
macro's functional setup and hold checks are conditional on ``A_MEN`` and drop
out, so only the BIST port and the read path remain at the macros. ``func``
leaves the macro pins free because a BIST session can also be started over APB
in functional use.

The test controls are never held at one value in every mode. ``scan_en`` and
``test_mode`` are 0 in ``func`` and ``bist`` and 1 in ``shift``. The resets are
never held.

Top port budgets
----------------

These are the specification's. Every input, clocks included, is driven by
sg13g2_buf_4 and every output carries 10 fF. A budget is the delay outside the
block, counted from the mean clock arrival at the block's registers. What is
left of the period after the setup uncertainty belongs to the inside. Minimum
delays are 0, and the budgets are the same in every mode.

.. list-table::
   :header-rows: 1
   :widths: 34 9 8 10 10 14

   * - Ports
     - Edge
     - Clock
     - Input (ns)
     - Output (ns)
     - Inside at 6.51 ns
   * - ``in_valid``, ``in_first``, ``in_last``, ``in_data``, ``in_desc``
     - west
     - ``clk``
     - 2.9
     -
     - 3.41
   * - ``in_ready``
     - west
     - ``clk``
     -
     - 2.9
     - 3.41
   * - ``out_valid``, ``out_first``, ``out_data``
     - east
     - ``clk``
     -
     - 2.6
     - 3.71
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - north
     - ``pclk``
     - 8.0
     -
     - 11.8 at 20 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - north
     - ``pclk``
     -
     - 8.0
     - 11.8 at 20 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``bist_start``
     - north
     - ``clk``
     - 16.0
     -
     - 23.8 at 40 ns
   * - ``scan_out``, ``bist_done``, ``bist_fail``
     - north
     - ``clk``
     -
     - 16.0
     - 23.8 at 40 ns

The scan pins of a chain are timed against the clock of that chain. The APB
flops form the last top chain, so ``scan_in[55]`` and ``scan_out[55]`` are
timed against ``pclk`` and every other scan pin against ``clk``.

Detector port budgets
---------------------

The detector's budgets are derived from the top floorplan, with these figures
at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Delay
   * - Clock to output of a flop
     - 0.3 ns
   * - Setup of a scan flop
     - 0.35 ns
   * - Buffered route on Metal2 to Metal5 (sg13g2_buf_8 every 0.5 mm, with
       the 5% derate)
     - 0.5 ns/mm
   * - Skew between a top register and the mean of the instance's registers
     - 0.3 ns

The route figure comes from the platform's wire values. A 0.5 mm stage takes
0.18 ns in the buffer and about 0.05 ns in the wire. The skew figure assumes
that the top tree is balanced against the insertion delay that the detector's
views give.

The top is 3.47 x 1.70 mm, with the queue column in the west, the four
instances in a row and a strip for the buses under them. The bus stage flops
sit in that south strip beside each instance, within about 0.4 mm of its data
pins. The configuration register and the BIST control sit in the north-west
corner of the top, and the farthest instance pin (on ``u_det3``) is about
3.1 mm away along the north strip. A test pin on the north edge can be up to
2.8 mm from the instance pin that it feeds. Inside the instance,
every data port is registered near its pin, which needs about 0.6 ns for an
input (route and setup) and 0.5 ns for an output (clock to output and route).

.. list-table::
   :header-rows: 1
   :widths: 30 6 22 10 10 10

   * - Ports
     - Dir
     - Counterpart at the top
     - Outside need (ns)
     - Budget (ns)
     - Inside (ns)
   * - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_data``,
       ``smp_desc``, ``res_grant``
     - in
     - Bus stage, 0.4 mm
     - 0.8
     - 2.0
     - 4.31
   * - ``smp_free``, ``res_req``, ``res_valid``, ``res_first``, ``res_data``
     - out
     - Bus stage, 0.4 mm
     - 0.85
     - 2.0
     - 4.31
   * - ``cfg_doppler_base``, ``cfg_doppler_delta``, ``cfg_forget``,
       ``bist_start``
     - in
     - Configuration register and BIST control, 3.1 mm
     - 2.15
     - 3.5
     - 2.81
   * - ``bist_done``, ``bist_fail``
     - out
     - BIST result register, 3.1 mm
     - 2.2
     - 3.5
     - 2.81
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - Top test pins, 16 ns outside the top, then up to 2.8 mm
     - 17.7
     - 20.0
     - 19.8 at 40 ns
   * - ``scan_out``
     - out
     - Top test pins, as above
     - 18.05
     - 20.0
     - 19.8 at 40 ns

The outside need is the top's clock to output, its route and the skew for an
input, or its route, setup and the skew for an output. Each budget gives the
top its need plus at least 1.1 ns, and leaves the instance at least four times
what a port register near its pin needs. The south outputs have the least room
outside (1.15 ns to spare) and the north inputs the least inside (2.2 ns).

The detector's inputs are driven by sg13g2_buf_4 and its outputs carry 10 fF,
like the top's ports. The timing views that the top reads are written with
``TIMING_VIEWS`` set in the environment, which leaves the drivers out. A timing
model would otherwise count the clock port's driver into every arc. Write each
corner's view in a session of its own.

Crossings and resets
--------------------

Every crossing and every asynchronous pin has a ``set_max_delay
-ignore_clock_latency`` bound. Hold is not checked on the crossings, the
resets and ``bist_start``. A bound on a port includes its outside budget.

.. list-table::
   :header-rows: 1
   :widths: 44 18 14 24

   * - Path
     - Modes
     - Bound (ns)
     - Hold
   * - ``pclk`` to ``clk`` and ``clk`` to ``pclk`` (top)
     - all
     - 6.0
     - not checked
   * - ``rst_n`` and ``presetn`` (top)
     - ``func``, ``bist``
     - 6.0
     - not checked
   * - ``rst_n`` and ``presetn`` (top)
     - ``shift``
     - 16.0
     - not checked
   * - ``rst_n`` (detector)
     - ``func``, ``bist``
     - 3.0
     - not checked
   * - ``rst_n`` (detector)
     - ``shift``
     - 12.0
     - not checked
   * - ``bist_start`` (top)
     - all
     - 20.0
     - not checked
   * - ``bist_done``, ``bist_fail`` (top)
     - all
     - 20.0
     - checked

The configuration set, the status copies and the BIST start request cross
between ``pclk`` and ``clk`` as held data behind a request that passes two
flops in the receiving domain. A bound under one core period keeps the data
ahead of that request in either direction.

The reset bound covers the spread of the asynchronous assertion. In ``func``
and ``bist`` the raw ``rst_n`` reaches only the synchronizers, and at the top
it also reaches the instances' ``rst_n`` pins, up to 3.3 mm along the south
strip (1.65 ns) ahead of the instance's own 3.0 ns. In ``shift``,
``test_mode`` passes the reset port to every flop, so the bound then covers
the whole reset tree.

``bist_start`` is a level that the core synchronizes, and ``bist_done`` and
``bist_fail`` are read by the tester through its own synchronizer. Their bound
of 20 ns is the 16 ns test pin budget plus 4 ns between the pin and the
register.

Crossing structures
-------------------

The sign-off configuration of the top lists every crossing below, so that the
crossing check can match the netlist against its scheme. Each synchronizer is
two flops, an ``msdd_sync`` or ``msdd_reset_sync`` except the pair
``core_seen_stage`` and ``core_alive`` in ``u_cdc``, which has no reset.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Source
     - Direction
     - Structure
   * - ``bist_start`` pin
     - in to ``clk``
     - ``u_bist_pin``, fed with the inverted pin
   * - ``u_cdc.cfg_req``, ``u_cdc.bist_toggle``, ``u_cdc.status_ack``
     - ``pclk`` to ``clk``
     - ``u_cfg_req_sync``, ``u_bist_sync``, ``u_status_ack_sync``
   * - ``u_cdc.cfg_ack``, ``u_cdc.status_req``
     - ``clk`` to ``pclk``
     - ``u_cfg_ack_sync``, ``u_status_req_sync``
   * - ``u_cdc.core_up``, the core's out-of-reset flag
     - ``clk`` to ``pclk``
     - ``u_cdc.core_seen_stage`` and ``u_cdc.core_alive``, without reset
   * - ``u_cdc.apb_up``, the APB domain's out-of-reset flag
     - ``pclk`` to ``clk``
     - ``u_cdc.u_apb_seen``, reset by the core's reset
   * - ``u_cdc.committed_base``, ``committed_delta``, ``committed_forget``
     - ``pclk`` to ``clk``
     - Held data, loaded into ``cfg_*`` on the synchronized request
   * - ``u_cdc.snapshot``
     - ``clk`` to ``pclk``
     - Held data, loaded into ``copy`` on the synchronized request
   * - ``rst_n``
     - in
     - ``u_core_reset``, ``u_east_reset`` and ``u_reset`` in each bus stage
       (``clk``), and ``u_reset_sync`` in each instance
   * - ``presetn``
     - in
     - ``u_apb_reset`` (``pclk``)

The raw ``rst_n`` at the instances' pins has an entry of its own, because the
synchronizer that it feeds lies inside the hardened block and the instance's
own sign-off checks it. The instances' ``scan_in`` pins count as asynchronous
in ``func`` and ``bist``, because of the setup exception below, and are listed
as a test-only crossing. The reset entries cover ``func`` and ``bist``. In
``shift`` the bypass in the domain reset synchronizers hands each reset port to
every flop of its domain, which the configuration lists as a test-mode path
with its reason. Neither raw reset port reaches ``u_cdc``. Each domain sees
the other's reset through that domain's flag, which its own reset clears and
its first clock edge after the release sets, so the two synchronizers that
sample the flags need no bypass.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Exception
     - Level
     - Modes
     - Reason
   * - ``test_mode``, ``scan_en`` held at 0
     - both
     - ``func``, ``bist``
     - Functional use and BIST sessions
   * - ``test_mode``, ``scan_en`` held at 1
     - both
     - ``shift``
     - Every flop shifts
   * - ``A_MEN`` held at 0, ``A_BIST_EN`` held at 1
     - both
     - ``bist``
     - The sequencer owns every macro of its level
   * - Bounds and no hold check on crossings and resets
     - both
     - all
     - As above
   * - No setup check from ``scan_in``
     - both
     - ``func``, ``bist``
     - With ``scan_en`` held at 0 every scan flop selects its functional
       input, so no register captures ``scan_in``. The timer keeps the check
       because the kit's setup check on ``SCD`` does not depend on ``SCE``.
   * - No setup check to ``scan_out``
     - both
     - ``func``, ``bist``
     - The tester samples ``scan_out`` only while ``scan_en`` is 1, which
       ``shift`` times against the 16 ns budget. Hold stays checked.

There is no multicycle path and no false path between registers of one clock.

Checking the constraints
------------------------

You can check a level's constraints without a layout. Run the sign-off
command with ``--early`` on the synthesized netlist or the placed DEF, and give
each run its own output folder:

.. code-block:: sh

   signoff run signoff/msdd_detector.toml --early build/msdd_detector/5_place.def \
     --out build/sdc/detector_early
   signoff run signoff/msdd_top.toml --early build/msdd_top/synth/msdd_top.v \
     --out build/sdc/top_early

The early run judges the budgets, the derates, the exceptions and whether
every endpoint is constrained, in every mode and corner, with ideal clocks.
Only a whole run judges the budgets against the measured mean clock arrival.

Clock-pin slew
--------------

The SDC sets no slew limit on clock paths, so no clock-pin slew check of the
project's own is needed. Sign-off holds clock pins to 150 ps at the typical
corner (its ``clocks`` check) and every pin, clock pins included, to the
Liberty limits at every corner and mode (its ``electrical`` check).

Standard-cell Liberty
---------------------

Synthesis, the layout flow, the detector's timing views and flat timing read
the standard cells from the stock flow's platform, Liberty revision 0.1.3
(``STD_LIB_DIR`` in the Makefile). That is the copy that the sign-off command
reads, so the hand-off timing models and the sign-off time the same cells. The
kit has a newer revision, 0.1.4, with wider pin capacitance ranges. On these
layouts it reads the derotator's paths in the detector up to 0.28 ns slower
and the shortest output paths of the top up to 0.064 ns faster, so the flow
closes both levels with room for it:

- The detector's setup is repaired with a margin of 0.4 ns.
- The top's output ports are repaired to a hold budget 0.15 ns tighter than
  sign-off's (``PORT_HOLD_MARGIN``, read by ``ports.sdc`` in the flow alone).
  The flow counts output budgets from a register that can share 0.1 ns of the
  tree with the launching register, which a chip's capture register never
  does.
- The ECO stage brings hold back to its 0.1 ns margin on the extracted wires.

Flat timing
-----------

``make check-flat-timing`` times the top with the detector's routed netlist
linked into its four instances, each level on its sign-off extraction, in
every mode at the slow and fast corners, one corner a session. The port
budgets count from the same registers as in the top's own sign-off (see
``checks/README.rst``), so flat and hierarchical timing differ only in the
detector, which the top's sign-off sees through its timing views. It also
gives the worst slack through each port group of the instances, which shows
that every instance port meets the detector's own budgets.
``make check-flat-timing-kit`` repeats it on revision 0.1.4. On the layouts
of ``f407f4f`` the first gives +0.470 ns of setup and +0.100 ns of hold and
the second +0.219 and +0.074 ns, both in every mode
(``runs/liberty_revision.rst``).
