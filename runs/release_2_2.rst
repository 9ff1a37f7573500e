Release 2.2
===========

Release 2.2 mends the reset crossings between the APB and core domains. Each
domain read the other's reset assertion as data, through reset synchronizers
whose outputs fell at once (``core_alive`` on ``pclk``, ``apb_alive`` on
``clk``), and ``presetn`` cleared the committed set while the core could be
taking it. A reset falling inside an edge's setup window could give the core a
set that no ``COMMIT`` wrote, leave the mode unit's ``hold`` and ``state``
disagreeing, or answer a ``COMMIT`` without an error while only part of its set
was committed. Release 2.1's detector is kept as it is, and the top is laid out
again on release 2.1's settings, outline and pins.

The crossing
------------

The RTL changed in ``rtl/msdd_cdc.sv`` and in the top's wiring alone; the RTL
freeze is ``83f6e06`` (``eco/release_2_2.patch``):

- Each domain sends an out-of-reset flag that its own reset clears and its
  first clock edge after the release sets (``core_up``, ``apb_up``), and the
  other domain samples it through two flops of its own clock.
- The committed set has no reset. A ``COMMIT`` loads it where the write acts,
  held off while the APB domain is in reset, and the reset-value set loads in
  the first cycle after ``presetn``'s release, with its transfer.
- After a core reset the APB side sends the set again as soon as it sees the
  core in reset and the transfer out has ended; the core takes it after its
  release.
- The BIST toggle passes a third flop into the core, so that when ``presetn``
  returns it to 0 the synchronized ``apb_alive`` has fallen first, and the core
  takes the toggle's first value after its own reset as seen.
- The status snapshot loads on a registered strobe that a core reset holds at
  0, and a held ``COMMIT`` waits for a third acknowledge flop, so that when a
  core reset clears the acknowledge the synchronized ``core_alive`` has fallen
  first and the write is refused.

Three states of the crossing were tried on the way, each on the locked bench:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - State
     - What the bench or the flow showed
   * - Samplers on the raw reset ports, the committed set and the BIST
       toggle without reset, a registered COMMIT strobe
     - ``bist_traffic`` and ``resets_commit`` failed: the bench's 4-cycle
       ``rst_n`` (26 ns) at 50 MHz left the APB side's toggle set when the core
       sampled it again, and a session nobody asked for ran ("in_ready still 0
       after 2000 cycles"); the commit took 25 core cycles against the bench's
       24. The layout's route check found the samplers' inputs unconstrained
       ("unconstrained endpoint u_cdc.core_seen_stage/D"), because a raw reset
       port is no clocked start point.
   * - Flags instead of the ports, the toggle reset by ``presetn`` again with
       a third flop, the core taking the toggle's first value as seen
     - ``access_error`` hung: a ``COMMIT`` held when ``rst_n`` fell was served
       without an error, because the acknowledge fell before ``core_alive``.
       ``cfg_ack_late`` mends it.
   * - The reset-value set one cycle after ``apb_up``, the transfer after a
       core reset waiting for the APB side to see the core alive
     - COMMIT_DONE could first read 1 nine ``pclk`` cycles after a reset's
       release, one more than the interface document and the locked bench
       (``COMMIT_SETTLE = 8``) give; the last change keeps it at most seven.

On the frozen RTL every run of the locked bench passes (16 of 16 in the
sign-off command's bench check) and the top's unit benches pass, after a fix
to the unit bench's west source, which set a word up between a falling and a
rising edge and so had it taken twice (``b9c6abe``).

``make check-reset-crossing-proof`` (``c5ecb79``) wires the crossing, the
mode unit, the register file and the APB slave as the top does and runs both
clocks and both resets on one formal step, with every flip-flop whose input
changed in the step before its edge taking the old or the new value freely.
It proves, by k-induction in 6 s, that the core's set is always a whole set
that a ``COMMIT`` wrote or the reset-value set, that ``hold`` is 1 exactly when
the state is not IDLE, and that a ``COMMIT`` answered without an error commits
its whole set and one answered with an error commits nothing; seven covers are
reached. Run without its invariants on release 2.1's crossing it fails all
three, for example::

  reset crossing proof:   whole_set fails in step 41 (reset_crossing.sv line 365: whole_set: assert (core_set == RESET_SET || core_set != ghost || ghost_seen_now);)
  reset crossing proof:     presetn fell in step 40, clk rose in step 41
  reset crossing proof:   hold_state fails in step 41 (reset_crossing.sv line 370: hold_state: assert (hold == (u_mode.state != 2'd0));)
  reset crossing proof:   commit_whole fails in step 42 (reset_crossing.sv line 403: commit_whole: assert (committed_set == model_now);)
  reset crossing proof:     rst_n fell in step 35, clk rose in step 36, pclk rose in step 36

Reset lengths
-------------

The documents give ``rst_n`` a minimum of 4 ``clk`` cycles and 1 ``pclk``
cycle, with both clocks running. A session can no longer be replayed after a
short core reset, because the core takes the toggle's first value as seen; the
APB side must still see the core's flag at 0 to send the set again. In short
simulations of the top with the detector stub, resets of 4 ``clk`` cycles alone
left ``in_ready`` at 0 in 20 and 26 of 30 trials at ``pclk`` of 10 and 3 MHz,
and resets of a ``pclk`` cycle or more in none, at 50, 10 and 3 MHz. The
figures that the documents give for COMMIT_DONE, the held ``COMMIT``, the copies
after ``presetn`` and the BIST start come from the same simulations at ``clk``
6.51 and 7.2 ns, the worse of the two.

Layout
------

``msdd_top_r22_base`` took release 2.1's settings, clock gates, outline and
pins. Three runs decided its settings:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run (working build)
     - Flow setup, hold (slow / fast)
     - Cause and what followed
   * - Release 2.1's settings alone
     - -0.463 / +0.120 ns
     - The detectors' ``bist_done`` into ``u_mode.hold``: 4 ns of buffers
       zig-zagging between the queue lane and the north strip. The repair's
       note read "further steps gained less than they cost ... 1 % of the
       period is worth 1.6 % of area". Three ECO rounds gained nothing. The
       top's rows hold 4.7 times the cells' area free ("1111313 um^2 free,
       475.5 % of the cells"), so its repairs price one percent of the period
       at 20 percent of cell area (``REPAIR_PERIOD_WEIGHT``).
   * - With the weight, on the last crossing
     - +0.059 / +0.122 ns
     - The west inputs into a queue slot's write address: +0.213 ns on the
       global routes, -0.017 ns on the routed extraction. The ECO stage now
       brings setup back to the flow's 0.2 ns margin (``ECO_SETUP_MARGIN``).
       Flat timing then failed on the raw ``rst_n`` into ``u_det3``'s reset
       synchronizer (-0.037 ns on Liberty 0.1.3, -0.077 ns on 0.1.4), because
       the top's bound to the instance's pin leaves out the instance's own
       1.1 ns; the flow repairs the top's part to 1.5 ns inside the bound
       (``INSTANCE_RESET_MARGIN``), which sign-off and flat timing do not read.
   * - Both
     - +0.639 / +0.129 ns
     - Sign-off slack check +0.477 / +0.118 ns; flat timing +0.528 / +0.082 ns
       on 0.1.3 and +0.256 / +0.066 ns on 0.1.4; spares 31 modules, 3.65%.

The spare stage on it, ``msdd_top_r22``, kept release 2.1's reach and area bar.
Release 2.1's detector and top rebuilt from their copies of the sources after
every flow change above with the same ``final.def`` as before it
(``3678b4a4...`` and ``6ed8ce0b...``), so the flags that the changes read leave
the older levels as they were.

This machine builds release 2.1's layouts, and release 2.0's, with other
``final.def`` sums than the release 2.1 run recorded (detector ``3678b4a4...``
against ``f5f36b7c...``, top ``6ed8ce0b...`` against ``ff8a6ab8...``, release
2.0's detector ``b165c2a3...`` against ``12c4987b...``), with the same tool
versions (``make tool-versions``) at 4 and at 8 threads. The sums repeat on it
from run to run and between a clone and the working build. The machine was
replaced since the release 2.1 run; the cause of the difference was not traced.

Release run
-----------

A fresh clone of ``7b55364`` with an empty ``build/`` outside the checkout, 4
threads for the flows and 12 cores for sign-off, ``make signoff
SIGNOFF_ARGS=--record``. CI's rehearsal ran beside it for its first hour, so
its step times are not those of a run alone on the machine:

- The flows rebuilt the working build's layouts byte for byte (detector
  ``final.def`` ``3678b4a4...``, top ``6847224f...``).
- ``signoff run signoff/msdd_detector_r21.toml``: SIGNOFF PASS, 30 passed
  (1,765 s); setup +0.378 ns, hold +0.078 ns, power 40.17 mW, mutants 86.7%
  of 30 and 85.0% of 20 by the design's own bench, release 2.1's survivors (4,
  18, 21; 93, 103, 107). It wrote the ``msdd_detector_r21`` rows of
  ``runs/signoff.csv`` again, over release 2.1's.
- ``signoff run signoff/msdd_top_r22.toml``: SIGNOFF PASS, 31 passed
  (1,624 s); setup +0.477 ns, hold +0.118 ns, power 173.85 mW; mutants 83.3%
  of 30 by the design's own bench, a new draw with survivors 2, 9, 12 and 28
  and 3 and 13 proved equivalent, 95.0% of 20 in control.
- ``flat``: PASS. ``flat-kit``: FAIL on hold at the fast corner in every
  mode::

    scan_in[44] (input)                  u_det3/g_engine[0].u_engine.metric_7[5][14]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   -0.022
    flat: func   fast  setup    2.185 ns  tns     0.000 ns  hold   -0.022 ns  tns    -0.287 ns

  Liberty 0.1.4 reads that short path about 0.1 ns faster than the instance's
  timing model (+0.078 ns on 0.1.3). The run was stopped in ``ir-bist``, and
  ``89fda80`` repairs the top's core scan inputs 0.1 ns tighter for hold in
  the flow alone (``SCAN_INPUT_HOLD_MARGIN``).

The same clone, updated to ``89fda80``, then ran the flows and every step that
reads the top again (``SIGNOFF_STEPS`` without ``signoff-detector``, whose run
above stands for the unchanged detector), with ``--record``:

- The flows rebuilt the working build's layouts byte for byte (detector
  ``final.def`` ``3678b4a4...``, unchanged, top ``27e48d17...``).
- ``spare-check``, ``scan-shift``, ``xprop``, ``bist-netlist``, ``flat``
  (+0.488 / +0.078 ns) and ``flat-kit`` (+0.221 / +0.022 ns) passed.
- ``signoff run signoff/msdd_top_r22.toml``: SIGNOFF FAIL on ``drc``, ``lvs``
  and ``levels`` alone, 28 passed (6,059 s)::

    ERROR lvs          11 of 12 items passed, 544 s
            error inside/msdd_detector: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  levels       0 of 1 items passed, 0 s
            fail msdd_detector: no run of its own has judged this GDS; see 'signoff help levels'

  The flow step had written the detector's GDS again: its DEF is the same,
  but the GDS differs in bytes (``af96aafe...`` in the detector's run at
  ``7b55364``, ``7dcb17e6...`` now), so the top's run no longer took the
  instance as a signed-off block and ran the kit's DRC inside it (5,120
  ``metal1_pin_Offgrid`` markers on the instance's pins, which the
  detector's own run judges).
- The same clone then ran ``signoff-detector`` and ``signoff-top`` again
  with ``--record``: detector SIGNOFF PASS, 30 passed (1,585 s, the same
  figures); top: ``SIGNOFF PASS msdd_top_r22: 31 passed; not applicable: rebuilt, faults, record`` (1,494 s), setup +0.565 ns, hold +0.119 ns,
  power 173.85 mW, IR 0.548%, mutants 83.3% and 95.0% with the draw and survivors
  above. ``ir-bist``, ``power``, ``power-sources``, ``antenna``, ``tm2``,
  the layout checks and ``views`` were not run on the final top. The
  summary of that pass, written by ``checks/signoff_summary.py`` in the
  clone, is ``runs/release_2_2_signoff_summary.txt``.

The working build holds the same layout, and gives these figures for it at
``89fda80``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Top setup, hold
     - +0.565, +0.119 ns
     - ``signoff run --only parasitics,slack,electrical``
   * - Flat timing, Liberty 0.1.3 setup, hold
     - +0.488, +0.078 ns
     - ``make check-flat-timing`` on that run's extraction
   * - Flat timing, Liberty 0.1.4 setup, hold
     - +0.221, +0.022 ns (``scan_in[28]`` into ``u_det2``)
     - ``make check-flat-timing-kit``
   * - Spare modules, area, reach
     - 31, 3.65%, 195.5 um
     - ``make check-spares``, and its self-test
   * - Top power, workload
     - 173.85 mW (clock 5.37, sequential 7.50, combinational 0.24, macros
       160.75, leakage 0.004)
     - ``make power``
   * - Idle power, detector and top
     - 4.40 mW (43.5% of 10.12); 30.58 mW (50.6% of 60.47, FAIL)
     - ``make check-power-idle``

Idle power. The top's idle figure crosses the bar: release 2.1's 29.88 mW
(49.4%) becomes 30.58 mW. By unit (``build/power/msdd_top_r22_idle.rst``
against ``runs/power/msdd_top_r21_idle.rst``), the clock tree draws 5.04 mW
against 4.49 mW, with 671 cells against 779, the ingest 0.42 against 0.32 mW,
the APB and crossing units 1.83 against 1.79 mW, and every other unit the
same to 0.01 mW; the instances count at the detector's own idle run, 17.61 mW
as before. No layout change for it was tried in this release.

What was not run, and weaknesses
--------------------------------

- After every core reset the set is sent to the core twice: ``resend`` stays
  set while the APB side sees the core in reset, and the first transfer starts
  then. The set cannot change in between, so the core applies the same set
  again, but the transfer holds a ``COMMIT`` up to 14 ``pclk`` cycles, which
  the interface document gives.
- Skipping a level's whole run when its flow reruns is unsafe, since the GDS
  writer does not repeat its bytes; a top step set without ``signoff-detector``
  must not follow a flow step of the detector.
- The reset crossing proof assumes ``rst_n`` lasts 4 ``clk`` and 4 ``pclk``
  edges; the documents' minimum is 1 ``pclk`` cycle. With 1 ``pclk`` edge the
  proof's induction fails on an invariant that counts the longer reset (a
  property was not seen failing); the shorter reset rests on the simulations
  above. The proof also leaves out the status path, the rest of the core and
  ``test_mode``, takes the setup window as one formal step (3.26 ns), and lets
  ``pclk`` run up to about 51 MHz.
- A glitch at the own domain's reset assertion is not modelled: the committed
  set's load (``commit && apb_rst_n``) and the reset-value load (``apb_rst_n
  && !apb_up``) read the domain's own reset as data, and a ``COMMIT`` held when
  ``presetn`` falls releases ``commit`` through flops that the same reset
  clears. A pulse on either load needs the reset tree to reach the AND gate
  later than a flop's clear-to-output; it was reasoned about, not timed.
- ``runs/signoff.csv``'s ``msdd_detector_r21`` rows are now the release 2.2
  run's: the same layout, signed off with release 2.2's top RTL and bench
  around it, whose bench starts traffic and the BIST window 20 ns earlier. A
  whole run of release 2.1's detector (``make signoff RELEASE=2.1``) compares
  against these rows, and its record check would fail on those two bench
  figures; that run was not made.
- No proof compares the whole of release 2.2 with release 2.1; the proof
  above, the locked bench and the unit benches stand in.
- ``signoff run --release`` was not run for release 2.2's detector or top;
  the whole runs' mutant checks give the figure that binds at a release.
- CI ran at ``21371fa`` beside the release run, not alone, and not at the
  later commits (``checks/ci.rst``).
- The top's new mutant survivors 2, 9, 12 and 28 have no project check yet
  (``signoff/pending``).
