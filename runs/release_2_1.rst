Release 2.1
===========

Release 2.1 lowers release 2.0's power with the same function cycle for cycle,
on release 2.0's outlines, pins and supply feed list. The measurements, the
plan and what each lever gave are in ``runs/power_recovery.rst``; this record
holds the runs that built and signed it off.

Sources
-------

Release 2.0's levels first moved to a generated copy of their sources
(``e25d713`` to ``aba418c``): ``build/release_2_0/src`` is the tracked tree with
``eco/release_2_1.patch`` taken out, held to ``eco/release_2_0.sha256`` (46
files of ``rtl``, ``tb``, ``model`` and ``design.json`` at ``588e407``, written
by ``flow/release_2_0_sums.sh``), and release 1.0's copy is now made from it.
With a throw-away RTL change in place, the synthesized netlists of
``msdd_detector_r2_base``, ``msdd_top_r2_base`` and ``msdd_detector`` stayed
byte for byte, and the copies of releases 1.0 to 1.3.1 equalled those built
from ``c346fd7``. ``make release-2.0-check-selftest`` fails on a copy with one
RTL line added and on one with an extra bench file.

The RTL freeze is ``d95941b``: the SRAM wrappers' launch registers, the best
unit's candidate and the sample bus stage (``runs/power_recovery.rst``), with
``eco/release_2_1.patch`` written from it. ``make check-unit-equiv`` proves
each changed unit against release 2.0's by k-induction in about 4 s: both
SRAM wrappers (every output every cycle, the macro's address and data pins
under their enables), ``msdd_best`` (every output, from equal start values),
and ``msdd_bus_stage`` at each ``INDEX`` (every output, the sample word only
while a lane it serves is valid, the one gap). Its self-test fails on a
wrapper whose address loads on ``!req``, a best unit whose candidate loads on
``!total_valid`` and a bus stage that holds its lane's valid.

Synthesis
---------

Synthesis infers the gates with the kit's gate cell over the registers that
each ``_r21_base`` level names (``CLOCK_GATING``). On the functional
constraints it built none: its note read "no enable can be taken". Trials on
copies of the constraints showed the cause. The reset's ``set_false_path
-hold`` and ``set_max_delay`` from ``rst_n`` cover every path through the
registers' clear pins, which reach nearly every enable, and an enable on an
excepted or untimed path keeps its multiplexer. With the reset timed as a
plain input and its exceptions left out, the detector got 99 gates for 783
bits (``constraints/synthesis``). Synthesis times no hold, and the layout and
sign-off read the functional constraints with the exceptions. The detector's
synthesized area fell from 500,467 to 493,407 um2 (the enables' multiplexers),
the top's rose from 537,302 to 538,601 um2 (124 gates of 30.8 um2).

Layout
------

Release 2.0's settings held on the first run of each level, with no change:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Global route overflow
     - Router violations
     - Setup, flow (0.1.3 / 0.1.4)
     - Hold, flow
     - Utilization
   * - ``msdd_detector_r21_base``
     - 2 (release 2.0: 0)
     - 0
     - +0.528 / +0.256 ns (+0.344 / +0.117)
     - +0.082 ns
     - 60.3% with spares
   * - ``msdd_top_r21_base``
     - 0
     - 0
     - +0.819 ns (+0.366)
     - +0.126 ns
     - 76% of the core

The detector's two overflowed global-route edges lay at the core's west edge
beside the BIST write data, and detailed routing cleared them. The inferred
gates left the tree shorter: the mean clock latency at the detector's
registers fell from 1.284 to 1.186 ns at the slow corner, with the skew from
0.114 to 0.142 ns. The scan stage joined the test pins of all 99 and 124
gates to ``scan_en`` (``flow/scan_gates.tcl``). The stage fails when a gate's
test pin is left off ``scan_en``: run on the detector's floorplan with a copy
of the script that skips the first gate, it stopped with "1 clock gates have a
test pin off scan_en" (exit 1), and the script as committed joined all 99.

Whole runs in the working build
-------------------------------

- ``signoff run signoff/msdd_detector_r21.toml -j 8`` at ``bb01664``: 30
  passed, FAIL on ``record`` alone (no ``runs/signoff.csv`` row yet), 1,806 s.
  Setup +0.378 ns, hold +0.078 ns, power 40.17 mW (goal at most 41.2), IR
  0.062%, mutants 26 of 30 (86.7%) and 17 of 20 (85.0%), survivors 4, 18 and
  21 and 93, 103 and 107 in control, release 2.0's and release 1.3.1's
  (``runs/mutants_release.rst``).
- ``signoff run signoff/msdd_top_r21.toml -j 12`` at ``ba2d81c``'s sources:
  FAIL on ``levels`` (the detector's run above) and ``record`` alone. Setup
  +0.516 ns, hold +0.129 ns, power 173.16 mW (goal at most 182.5), IR 0.548%,
  mutants 25 of 30 (83.3%) and 18 of 20 (90.0%), the draw of release 1.3.1's
  top with survivors 3, 10, 13, 23 (caught by the extra bench's engine clock
  check) and 28; every proof command line runs ``prlimit --cpu=20`` (51) or
  ``--cpu=21`` (7), so the ``tool:`` row stands as
  ``release:msdd_top_r21:mutants``. No survivor is in a register enable or
  gate of release 2.1; the one mutant drawn in a gated launch register, the
  survivor memory's ``addr_pin[5]`` stuck at 1 (number 11), was caught.
- ``make check-flat-timing`` and ``check-flat-timing-kit`` on those runs'
  extraction: 0.1.3 setup +0.289 ns, hold +0.078 ns; 0.1.4 setup +0.199 ns,
  hold +0.020 ns (``scan_in[32]`` into ``u_det2``'s engine), every mode.
- ``make check-ir-bist``: detector 16.97 mW, 0.079%; top 119.84 mW, 0.254%.
- ``make check-scan-shift``, ``check-bist-netlist``, ``check-xprop``: PASS.
- ``make power`` at ``RELEASE=2.0`` and ``2.1``, and ``make
  check-power-idle``: detector 4.402 mW against 10.119 mW (43.5%), top
  29.884 mW against 60.465 mW (49.4%), PASS.

Release run
-----------

A fresh clone of ``d522e64`` with an empty ``build/`` outside the checkout, 4
threads for the flows and 12 cores for sign-off:

- ``make signoff SIGNOFF_ARGS=--record``: 20 steps in 4,591 s, every step
  exited 0, and both whole runs end in SIGNOFF PASS (detector 1,241 s, top
  1,229 s; the release 2.1 rows of ``runs/signoff.csv``). The summary read
  MAKE SIGNOFF FAIL, on its own judge of the power step: the judge compared
  the exit status, which it reads as text, with the number 0, so it failed
  every power step. The step itself passed: "power idle: detector: 4.402 mW
  against 10.119 mW, 43.5% (at most 50%) PASS" and "power idle: top: 29.884
  mW against 60.465 mW, 49.4% (at most 50%) PASS". ``1005889`` fixes the
  judge and adds a true power pass and two bad ones to the summary's
  self-test, which the old judge fails. The fixed summary, run on the same
  step folder, reads MAKE SIGNOFF PASS, 20 of 20. The summary below is that
  re-judged one, written by ``checks/signoff_summary.py`` at ``1005889``; the
  run's own summary differs only in the power line and the date.

  .. include:: release_2_1_signoff_summary.txt
     :literal:

- ``signoff run signoff/msdd_detector_r21.toml --release -j 12``: SIGNOFF PASS,
  31 passed (791 s). Mutants 26 of 30 and 17 of 20, survivors 4, 11, 18 and 21,
  release 2.0's.
- ``signoff run signoff/msdd_top_r21.toml --release -j 12``: SIGNOFF FAIL on
  ``mutants`` alone, 31 passed (762 s): "83.333 % (at least 85), 25 of 30
  caught (1 others proved equivalent)", survivors 3, 10, 13, 23 and 28, and
  18 of 20 in control (92 and 100 survive), release 2.0's draw and
  survivors (except 100, which release 2.0's proof decides: see "After the
  release run"). Of the proof command lines in ``mutants/proofs``, 51 run
  ``prlimit --cpu=20`` and 9 ``--cpu=21``, so the ``tool:`` row
  ``release:msdd_top_r21:mutants`` stands.
- Layouts: detector ``final.def`` ``f5f36b7c...``, top ``ff8a6ab8...``, the
  same as the working build's and CI's.
- ``make signoff RELEASE=2.0`` in the same clone: MAKE SIGNOFF PASS, all 19
  steps in 3,655 s, with release 2.0's figures (detector setup +0.315 ns,
  hold +0.069 ns; top +0.298 and +0.110 ns; flat timing +0.299/+0.069 ns on
  0.1.3 and +0.076/+0.058 ns on 0.1.4; BIST 5,145 cycles; IR in BIST mode
  0.069% and 0.319%) and release 2.0's layouts byte for byte: detector
  ``final.def`` ``12c4987b...``, top ``8a730492...``. Both read release 2.0's
  copy of the sources, which the run wrote from the tracked tree and held to
  release 2.0's sums. Its summary, written by ``checks/signoff_summary.py``:

  .. include:: release_2_1_signoff_summary_2_0.txt
     :literal:

CI
--

``.ci/run`` in a fresh clone of ``ba2d81c`` with an empty ``HOME``, alone on
the machine: passed in 1,549 s (``make ci`` 1,547 s), 40 steps in four lanes of
4 threads, within CI's 30 minutes (``checks/ci.rst`` gives the times by step).
CI's clone rebuilt release 2.1's layouts (``f5f36b7c...``, ``ff8a6ab8...``)
and release 2.0's (``12c4987b...``, ``8a730492...``) byte for byte.

After the release run
---------------------

CI on a full disk. A CI run of ``bb96a22`` failed after 269 s: the machine's
disk was full (old release-run clones of earlier sessions held 118 GB of it),
and many steps stopped at once with "No space left on device", the global
route of release 2.0's detector on the way to release 2.1's among them.
The clones were removed, which left 66 GB free. Nothing in the design or
the flow was changed for it. ``.ci/run`` now checks at its start that
``build/`` has room for a run (``CI_DISK_GB``, 11 GB by default) and stops at
once if not, and a failed step prints the free space (``2f9a5cd``; the check
was seen failing with ``CI_DISK_GB=100000``).

CI at ``40c60a3``, alone on the machine, in a fresh clone with an empty
``HOME``: passed in 1,372 s (``make ci`` 1,371 s), 40 steps, 18:27 to 18:50
on 2026-12-26. ``build/`` held at most 9.4 GiB (9,834,452 kB, sampled with
``du`` once a minute) and 9.3 GiB at the end.

CI at ``7b38cb7``, which adds the BIST hold proof below and its self-test
to the detector lane, alone in a fresh clone with an empty ``HOME``: passed
in 1,489 s, 42 steps (19:05 to 19:30), with at most 9.4 GiB in ``build/``.
CI at ``ccc8b7a``, with the descriptor proof of detector survivor 4 and its
self-test as well: passed in 1,506 s, 44 steps. CI at ``74a080e``, whose BIST
hold proof cuts every signal that the crossing hands to the core clock's
side: passed in 1,426 s, 44 steps (19:58 to 20:22). CI at ``847b3e3``, where
the unit proofs and the survivor proofs share one helper for running and
reporting a proof task: passed in 1,405 s, 44 steps (20:24 to 20:47).

Timing views, one corner a session. The detector's timing models for the
top are written by three sessions of the flow, one for each corner
(``make abstract``), on the routed layout's extracted wires, and the
detector's port constraints leave out ``set_driving_cell`` in those
sessions. In ``build/msdd_detector_r21/abstract`` (the layout of the release
run, ``final.def`` ``f5f36b7c...``) the first delay table of ``res_valid``
reads 0.809 to 1.345 ns in the fast model, 1.200 to 2.039 ns in the typical
one and 1.894 to 3.205 ns in the slow one, so the fast model carries the
fast corner's clock-to-output. Sign-off reads the layouts flat in any case.

The ``tool:`` rows of the top's mutant bar, run again. ``signoff run --only
mutants`` with its own ``--out`` at ``2f9a5cd``, with sign-off command 1.6d
as in the release run, on ``msdd_top_r21`` (-j 8, 589 s), ``msdd_top_r2``
(-j 6, 667 s), ``msdd_top_metal_eco`` and ``msdd_top_lean`` (-j 7 each,
598 s and 602 s): each gives 83.3% of 30 by the design's own bench and
90.0% of 20 in control, with survivors 3, 10, 13 and 28 (23 caught by the
extra bench's engine clock check alone). Every proof still ran under
``prlimit --cpu=20`` (51 command lines in ``mutants/proofs`` at
``msdd_top_r21``, 52 at the others) or ``--cpu=21`` (7; 8) at ``patience =
10``, so the four rows' reason holds and they stand. In control, mutant 100
(``state != IDLE`` stuck at 0 in the detector BIST's ``busy``) is proved by
the command to change no output at the older levels and stays undecided at
``msdd_top_r21``, as in release 2.1's release run; its place is release
2.0's code, in no register enable or clock gate of release 2.1. The records above called 100 one of
release 2.0's survivors, which it is not. ``make check-bist-hold-proof``
(``eadba3f``) now proves at release 2.1's top that the detector's BIST hold
equals its request in every reached state, so holding ``busy`` low changes
no port (``runs/mutants_release.rst``, "Release 2.1's top: control survivor
100"); its self-test fails from reset on a spoiled BIST.

What was not run
----------------

No proof compares the whole of release 2.1 with release 2.0; the unit proofs
and the locked bench at RTL and on both netlists stand in. Lever 2 (unit
enables) was not built, so review cases P2 and P3 are covered by leaving the
send control, the SRAM wrappers' enables and capture registers and the
sequencer ungated, not by a unit gate. The power table's self-test and the
idle check run in ``make signoff`` and by hand, not in CI (the idle check's
self-test is in CI).
