Power recovery (release 2.1)
============================

Release 2.1 lowers the power of release 2.0 with the same function, outline, pins,
clocks, modes and port prefixes. This record holds release 2.0's power as the
sign-off command measures it, the plan that follows from it, and what each change
gave.

Measurement
-----------

Power is the sign-off command's power check on the routed layout, in functional
mode at the typical corner, with the activity of a run of the bench on the
routed netlist. Two windows are measured at each level:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Window
     - Run and span
     - Configuration
   * - Workload
     - ``test=workload`` from ``traffic_from_ns`` to ``traffic_to_ns``
       (407 to 488,870 ns): 28 bursts back to back, u_det0 busy about 98% of
       the span
     - the level's own (``signoff/LEVEL.toml``)
   * - Idle
     - ``test=bist`` from 35,500 to 40,500 ns: the 768 cycles between the end
       of the first BIST session and the next start, with the reset's
       configuration, empty queues and free buffers, no burst in flight and no
       APB access
     - ``signoff/LEVEL.idle.toml``, which reads the same sources, layout and
       bench

The top counts each instance at the power of the detector's run over the same
window (``detector_report``), so the detector is measured first. The command
accepts a time for the window only as a number in the configuration: with
``-D power_from=35500`` the value stays a string, which it reads as the name of a
figure, and the run stops with "power.from_ns must be a time within the run's
264256 ns". The idle window therefore stands in its own configuration
(``signoff/msdd_detector.idle.toml``, ``signoff/msdd_top.idle.toml``), which
shares every other setting with the levels' through
``signoff/msdd_detector.settings.toml`` and ``signoff/msdd_top.settings.toml``.
The top accepts a detector run for an instance only if that run read the
instance's GDS, so the detector's power runs include LVS.

``make power RELEASE=...`` runs all four and writes the tables by unit with
``flow/power_table.py``, which assigns each register by its name, each logic
and repair cell to the unit whose registers it feeds, and each clock buffer to
the clock tree, with a second table of the tree by the unit it clocks. The
tables add up to the report's total within rounding, and the script fails
otherwise (``checks/power_table_selftest.sh`` sees it fail on a garbled and on a
shortened report). The generated tables of release 2.0 are in ``runs/power``.

Release 2.0
-----------

Release 2.0's routed layouts (detector ``final.def`` ``12c4987b``, top
``8a730492``), measured by ``make power RELEASE=2.0`` at this record's commit
(mW):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Part
     - Detector, workload
     - Detector, idle
     - Top, workload
     - Top, idle
   * - Total
     - 45.77
     - 10.12
     - 202.78
     - 60.47
   * - Clock tree
     - 7.99
     - 2.65
     - 5.92
     - 5.92
   * - Sequential
     - 27.82
     - 7.42
     - 13.27
     - 14.02
   * - Combinational
     - 9.84
     - 0.05
     - 0.35
     - 0.06
   * - Macros (SRAMs; at the top also the four instances)
     - 0.11
     - 0.00
     - 183.25
     - 40.48
   * - Leakage
     - 0.006
     - 0.006
     - 0.004
     - 0.004

In the workload the engine and its derotator take 30.7 mW of the detector's
45.8, and their part of the clock tree 5.4 mW more. They run every cycle of a
search or rerun and stop already behind the engine's clock gate, so the other
units and their share of the tree, about 9.4 mW, are what can be recovered. At
idle the engine is stopped, and 10.1 mW remain: the clock tree 2.6, and the
registers that load every cycle although they hold the same value, of which the
result's header and bits (2.2 mW), the sample buffer with the SRAM launch
registers (2.1 mW), the best total, the configuration copies, the traceback and
the phase steps take most. At the top the instances are 183.1 of 202.8 mW; of the
top's own 19.7 mW the queue takes 7.1 (its eight SRAM wrappers' launch
registers 4.1), the bus stages 2.5 and the clock tree 5.9. At idle the top
draws 60.5 mW: 4 x 10.1 mW of the instances and 20.0 mW of its own, since the
top's registers, unlike the engines, never stop.

The tables by unit are in ``runs/power``: ``msdd_detector_r2_workload.rst``,
``msdd_detector_r2_idle.rst``, ``msdd_top_r2_workload.rst`` and
``msdd_top_r2_idle.rst``, with a CSV file beside each.

The register groups that the plan gates drew, in release 2.0's tables (mW):

.. list-table::
   :header-rows: 1
   :widths: 46 10 14 14

   * - Registers
     - Bits
     - Workload
     - Idle
   * - Detector: result header and decided bits
     - 288
     - 1.53
     - 1.90
   * - Detector: SRAM launch address and data, both ports, three wrappers
     - 208
     - 1.30
     - 1.37
   * - Detector: best total, hypothesis and candidate
     - 74
     - 0.49
     - 0.49
   * - Detector: configuration and descriptor copies, phase steps
     - 120
     - 0.74
     - 0.79
   * - Detector: buffer descriptors, sample and load address; traceback
       addresses and bit count
     - 96
     - 0.59
     - 0.63
   * - Top: queue SRAM launch address and data, eight wrappers
     - 640
     - 4.11
     - 4.22
   * - Top: queue descriptors
     - 128
     - 0.83
     - 0.84
   * - Top: sample bus stages' data and descriptor
     - 192
     - 1.06
     - 1.27
   * - Top: ingest and collector counters
     - 48
     - 0.31
     - 0.32

Plan
----

The levers of the architecture's section "Release 2.1: power recovery", with the
power each should save, from the tables above:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Lever
     - Detector, workload
     - Detector, idle
     - Top, workload
   * - 1. Register enables that synthesis turns into clock gates, on the groups
       above: the result's header and bits, the best total and candidate, the
       configuration and descriptor copies, the phase steps, the buffer's and
       traceback's registers, and every SRAM wrapper's launch address and data
     - 3.5 to 4.0 mW: the groups' 4.6 mW, of which the loads that remain (the
       launch registers on about one cycle in eight, the others on a few
       hundred cycles a burst) keep about a tenth, less the gates' own power
     - 4.5 to 5 mW of the groups' 5.2 mW
     - 4 x the detector's, and 4 to 4.5 mW of the queue's 4.9 mW and the
       counters' 0.3 mW; at idle about 5 mW of the top's own and 4 x the
       detector's
   * - 4. Gates at the root of their registers' subtrees, so the tree below them
       stops too (follows from 1)
     - 0.5 to 1 mW of the 1.0 mW of clock buffers that serve only those units
     - 0.5 to 1 mW
     - the same inside each instance, and up to 1 mW of the queue's tree
   * - 3. The sample bus holds its data while no lane is valid (valid on about
       one cycle in ten of the workload)
     - little: the instance's port registers switch less
     - none
     - about 0.9 of the stages' 1.06 mW
   * - 2. One registered enable per unit, built like ``engine_enable``
     - under 0.2 mW, since the instance holds a burst about 98% of the window
     - about 0.3 mW: after lever 1 only some 50 control bits that the rules let
       stop remain clocked, beside the port and capture registers, BIST, the
       sequencer and the result's send control, which never stop
     - 4 x the detector's

Expected: the detector's workload power from 45.8 to about 41 mW (10 to 12%),
its idle power from 10.1 to about 4.5 mW (under half), the top's workload
power from 202.8 to about 179 mW (4 x 4.5 mW and 5 to 6 mW of its own), and the
top's idle power from 60.5 to about 28 mW (4 x 4.5 mW and about 10 mW of its
own), under the 30.2 mW that half of release 2.0's figure allows but with little
room, so lever 2 stays in reserve for the top's idle figure too.

Order of work:

1. The SRAM wrappers load their launch address and data only on a request
   (both levels, the largest group at the top).
2. The best unit loads its candidate only with a round's totals, and the sample
   bus stage holds while no lane is valid.
3. Synthesis infers clock gates on the enables of the named groups, with the
   kit's gate cell, at least 8 bits a gate, and each gate's test pin on
   ``scan_en``.
4. Both levels are laid out again on release 2.0's outline, pins and settings.
5. Lever 2 only if lever 1 misses the idle target, since each unit enable
   carries the hazards of review cases P2 and P3 for some 0.3 mW.

The plan was written from release 2.0's tables. Trial builds of steps 1 to 4 ran
in the working tree while release 2.0's idle runs were being measured; their
figures are in the results below, not in the plan's estimates.

Results
-------

The changes of steps 1 to 4, at the RTL freeze ``d95941b`` with the levels of
``df4d372``, measured by ``make power`` at ``RELEASE=2.1`` in the working
build; the release 2.1 run repeats them (``runs/release_2_1.rst``). Lever 2
was not built: lever 1 met both idle targets. The tables by unit are
``runs/power/msdd_*_r21_*.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Figure
     - Release 2.0
     - Release 2.1
     - Change
     - Target
     - Plan's estimate
   * - Detector, workload
     - 45.77 mW
     - 40.17 mW
     - -12.2%
     - at most 41.2 mW
     - about 41 mW
   * - Detector, idle
     - 10.12 mW
     - 4.40 mW
     - 43.5% of 2.0's
     - at most 50%
     - about 4.5 mW
   * - Top, workload
     - 202.78 mW
     - 173.16 mW
     - -14.6%
     - at most 182.5 mW
     - about 179 mW
   * - Top, idle
     - 60.47 mW
     - 29.88 mW
     - 49.4% of 2.0's
     - at most 50%
     - about 28 mW

By part (mW):

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Part
     - Det. work 2.0
     - Det. work 2.1
     - Det. idle 2.0
     - Det. idle 2.1
     - Top work 2.0
     - Top work 2.1
     - Top idle 2.0
     - Top idle 2.1
   * - Clock tree
     - 7.99
     - 6.62
     - 2.65
     - 2.10
     - 5.92
     - 4.82
     - 5.92
     - 4.77
   * - Sequential
     - 27.82
     - 23.62
     - 7.42
     - 2.26
     - 13.27
     - 7.36
     - 14.02
     - 7.47
   * - Combinational
     - 9.84
     - 9.85
     - 0.05
     - 0.04
     - 0.35
     - 0.24
     - 0.06
     - 0.03
   * - Macros
     - 0.11
     - 0.07
     - 0.00
     - 0.00
     - 183.25
     - 160.75
     - 40.48
     - 17.61
   * - Leakage
     - 0.006
     - 0.006
     - 0.006
     - 0.006
     - 0.004
     - 0.004
     - 0.004
     - 0.004

At the top, "macros" holds the four instances at their own runs' power and
the queue SRAMs.

What each lever gave, from the tables by unit (mW, release 2.0 to 2.1):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Lever and units
     - Detector, workload
     - Detector, idle
     - Top's own, workload
     - Top's own, idle
   * - 1. Register enables and gates: result
     - -1.39
     - -1.81
     -
     -
   * - 1. Sample buffer (launch registers, descriptors, sample, address)
     - -1.29
     - -1.47
     -
     -
   * - 1. Configuration and descriptor copies
     - -0.54
     - -0.56
     -
     -
   * - 1. Best, traceback, phase steps
     - -1.00
     - -1.10
     -
     -
   * - 1. Queue (launch registers and descriptors)
     -
     -
     - -4.71
     - -4.84
   * - 1. Ingest and collector counters
     -
     -
     - -0.19
     - -0.20
   * - 4. Clock tree
     - -1.61
     - -0.77
     - -1.39
     - -1.43
   * - 3. Sample bus stages
     - none seen
     -
     - -0.93
     - -1.22
   * - Engine and derotator, unchanged
     - +0.22
     - 0.00
     -
     -
   * - Total
     - -5.60
     - -5.72
     - -7.24
     - -7.71

The top's total changes by its own part and by four times the detector's
(-22.38 mW in the workload, -22.87 mW idle). The engine and derotator, which
release 2.1 does not touch, read 0.22 mW more: the same RTL placed and routed
again switches slightly different wire loads. The sample bus hold shows at the
top's stages alone; the detector's port registers load the held word in any
case and read as before.

Clock gates (``make clock-gates``, slow corner where not stated):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Detector
     - Top
   * - Gates
     - 99 inferred, and the RTL's engine gate
     - 124 inferred
   * - Registers behind them
     - 783 of 3,639 (21.5%) behind the inferred gates, 3,301 (90.7%) with
       the engine gate's 2,518
     - 992 of 2,311 (42.9%)
   * - Place in the tree
     - Each inferred gate drives one subtree of 8 registers or fewer, 245
       clock buffers below the 99; the clock reaches them at 0.940 to
       0.981 ns, against 1.186 ns on average at the registers
     - 361 clock buffers below the 124; the clock reaches them at 1.467 to
       1.764 ns
   * - Worst gating check, ``func`` and ``bist``
     - setup +0.888 ns (0.1.3), +0.728 ns (0.1.4); hold +0.337 ns (fast)
     - setup +1.055 ns; hold +0.348 ns (fast)
   * - Worst gating check, ``shift``
     - setup +34.381 ns; hold +0.337 ns (fast)
     - setup +34.545 ns; hold +0.348 ns (fast)

The top's idle figure meets its bar with 0.6 points to spare (49.4%). Of it,
12.3 mW is the top's own: the registers that stay clocked (APB and CDC, BIST,
the mode controller, the dispatch and the port registers) and their tree.
Lever 2 acts inside the instances, where it would save about 0.3 mW each, so
it was left out; the thin margin stays listed among the open items.
