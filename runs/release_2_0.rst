Release 2.0
===========

Decided: release 2.0 stands at commit ``588e407``, with its RTL frozen at
the fold, ``7c8d23b``, and its outline fixed at ``37e6b29`` from the trial
route. It is a derivative: the three released patches of ``eco/`` folded
into the sources, and a new outline that sizes the detector for the
specification's 62% as routed (``doc/floorplan.rst``, section Release 2.0's
outline), on which the detector (``msdd_detector_r2``) and the top
(``msdd_top_r2``) are laid out afresh. ``make signoff`` passes all 19 steps, both whole sign-off runs pass,
and release 2.0's detector passes its release run (26 of 30 mutants, 17 of
20 in control). The top fails its release run on the mutant bar alone, 25
of 30 against 26, with release 1.3.1's draw and survivors, so release 2.0 is
not signed off at the top; the ``tool:`` reason still holds
(``release:msdd_top_r2:mutants`` in ``signoff/pending``). The detector's
utilization is 61.1% with its spare cells and 60.1% without, under the
specification's 62%.

The fold
--------

The sources (``rtl/``, ``tb/``, ``model/``, ``design.json`` and
``doc/interface.rst``, with the register model in ``model/msdd_model.py``)
take release 1.3.1's content: release 1.0's with the patches of ``eco/``
applied in release order (dropped saturation, access error, bench reach).
The fold was made with ``patch -p1 --forward`` of the three patches on the
tree of ``674abae``, each applying without offset or fuzz, and changes
nothing else.

It is shown against release 1.0's commit ``1da6201`` with the three patches
applied in release order, not against a copy of the folded tree::

   rm -rf /tmp/r10 && mkdir -p /tmp/r10
   git archive 1da6201 rtl tb model design.json doc/interface.rst | tar -x -C /tmp/r10
   for p in eco/dropped_saturation.patch eco/access_error.patch eco/bench_reach.patch; do
     patch -p1 --forward --no-backup-if-mismatch -s -d /tmp/r10 < $p
   done
   for d in rtl tb model design.json; do diff -r /tmp/r10/$d $d; echo "$d exit $?"; done
   diff /tmp/r10/doc/interface.rst doc/interface.rst

Result on the folded tree: ``rtl``, ``tb``, ``model`` and ``design.json``
print nothing and exit 0. ``doc/interface.rst`` differs in one line, line 6,
which commit ``fedd01a`` changed after release 1.0 and before the fold (the
chapter cites the constraints chapter by its document link); the patches
leave that line alone::

   6c6
   < alone. Timing budgets are in the constraints chapter of the specification.
   ---
   > alone. Timing budgets are in the chapter :doc:`constraints`.

Release 1.0's copy of the sources
---------------------------------

Release 1.0's sources are now a generated copy, ``build/release_1_0/src``
(``flow/eco_source.mk``): the tracked files of ``rtl``, ``tb``, ``model``,
``doc``, ``tests`` and ``design.json`` with the three patches taken out,
newest first, held to release 1.0's sums. ``eco/release_1_0.sha256`` holds
the SHA-256 sums of the 45 files of ``rtl/``, ``tb/``, ``model/`` and
``design.json`` at ``1da6201``, and says that ``flow/release_1_0_sums.sh``
wrote it from that commit. ``flow/release_1_0_check.sh`` holds the copy to
them: every sum must match, and the copy may hold no other file there.
``make release-1.0-check-selftest`` sees it fail on a copy with one RTL line
added and on a copy with a bench file that release 1.0 lacks; CI runs it.

Every later release's copy is release 1.0's copy with that release's patches
applied in release order, so ``build/eco``, ``build/eco_1_3`` and
``build/eco_1_3_1`` are what they were before the fold. Every level of
releases 1.0 to 1.4 reads its release's copy:

- synthesis and the equivalence check of every level (``RTL_DIR`` in the
  ``Makefile``), release 1.0's top and detector included;
- release 1.0's top configuration (``signoff/msdd_top.toml``) reads
  ``build/release_1_0/design.json`` and its extra bench from the copy;
- the detector levels of releases 1.0 to 1.4 read
  ``build/release_1_0/msdd_detector.json``, written from
  ``designs/msdd_detector.json`` with its paths moved into the copy, and the
  release 1.0 bench of ``signoff/msdd_detector.release_1_0_bench.toml``;
- the ECO copies of releases 1.1 to 1.4 start from release 1.0's copy.

The copy of the tree before the fold equals release 1.0's copy: ``git
archive 674abae rtl tb model doc tests design.json`` against
``build/release_1_0/src`` with ``diff -r`` printed nothing.

Release 1.4's layouts on the fold's state
-----------------------------------------

Every level of release 1.4 rebuilt at 4 threads in the working build (``make
RELEASE=1.4 LEVEL=... all`` in build order, then ``make RELEASE=1.4
release-source``). Synthesis ran again for every level, since its inputs
now name the copies; the netlists came out the same, so no later stage ran
again. MD5 of the results:

=====================================  ================================
File                                   MD5
=====================================  ================================
``msdd_detector_lean/final.def``       ``baa1ec188aaa0ccac78b78105106573d``
``msdd_top_metal_eco/final.def``       ``6ac1b612781f2047dad3a1f757dc399d``
``msdd_top_metal_eco/final.v``         ``7fb7094b41894d3bc9722098fdf9df9e``
``msdd_detector_spares/final.def``     ``539ca6b4cc4eb21f06b40f0b8795ef52``
``msdd_detector_spares/final.v``       ``1fb8d71d88d6ff54d15d1b726b5e04e0``
=====================================  ================================

These are release 1.4's, byte for byte.

``make signoff RELEASE=1.4 SIGNOFF_JOBS=4`` then ran in a fresh clone of
``63a3dfe`` with an empty ``build/``: MAKE SIGNOFF PASS, all 24 steps, from
06:06 to 07:42 (the CI run of the next section and release 2.0's first runs
shared the machine). The whole runs gave release 1.4's figures: the lean
detector SIGNOFF PASS, setup +0.416 ns, hold +0.092 ns (1,647 s), the lean
top SIGNOFF PASS, setup +0.460 ns, hold +0.119 ns (2,683 s); flat timing
+0.300 / +0.092 ns on Liberty 0.1.3 and +0.193 / +0.075 ns on 0.1.4; BIST
IR 0.0742% and 0.3265%; BIST 5,145 cycles; the feed check against release
1.0's list (42 VDD and 43 VSS stripes); the strict antenna check 0 markers
(560 s). The layouts came out byte for byte again: ``final.def`` of the lean
detector ``baa1ec18...``, the metal ECO top ``6ac1b612...`` and
``7fb7094b...`` (``final.v``), the spare detector ``539ca6b4...`` and
``1fb8d71d...``. The clone held no lock files beside it, so the sign-off
runs marked their ``lock`` item not applicable; ``signoff lock`` in the
working tree passed at the fold.

CI on the fold's state
----------------------

``.ci/run`` in a fresh clone of ``63a3dfe`` (the fold, the top unit bench's
mend at ``edfc80c`` and the packages of ``.ci/run``), with an empty
``HOME``: passed, 29 steps, ``make ci`` 1,809 s, at release 1.4 (the default
there). It did not run alone: ``make signoff RELEASE=1.4`` of the next
section and the first layout runs of release 2.0's detector and top shared
the machine, so the times run long; the longest lane was the sources lane
(``check-index-selftest`` 644 s, of which 643 s built the folded bench,
then ``ci-top-mutants`` 1,079 s). The folded bench's build makes the index
self-test six times longer than release 1.4's 104 s, and release 2.0's lanes
move it beside the detector's mutants (``checks/ci.mk``).

The trial route of the detector on the new outline
--------------------------------------------------

``doc/floorplan.rst`` (section Release 2.0's outline) was written and
committed at ``62973b0`` before any layout run on the new outline.
``make LEVEL=msdd_detector_r2 all`` at 4 threads then ran the base level
from synthesis and the spare stage on it:

- The base level (``msdd_detector_r2_base``) routed with the flow's own
  timing at setup +0.346 ns on Liberty 0.1.3, +0.119 ns on 0.1.4 and hold
  +0.082 ns (``reports/stage_times.txt``: synthesis 30 s, every later stage
  under 10 s).
- The spare stage stopped: the plan placed 31 modules, and the router left
  two shorts in the scratch copy of the tie routes, ``spare_m09_low2`` and
  ``spare_m04_low2`` on Metal2 against released wires. A probe of the placed
  database (every wire shape and cell in a window round each short) found
  both shorts on a released Metal2 wire that runs over an input pin of a
  ``sg13g2_xor2_1`` (``spare_m09_xor2``, ``spare_m04_xor2``), with a second
  released Metal2 wire 0.48 um beside it. The stage counts a pin as
  reachable when one Metal2 track over it lies 0.35 um clear of every
  released Metal2 wire; the router found no legal way in all the same.
- Mended at ``8e4814d``: a level may keep the free track further from the
  wires beside it (``SPARE_VIA_ROOM``); release 2.0's levels keep 0.6 um,
  the older levels 0.35 um as before (their spare levels rebuilt byte for
  byte). The spare stage then routed all 186 tie nets clean.

The routed ``msdd_detector_r2`` at ``37e6b29``: the floorplan check reads
61.1% with spare cells ((467,738 + 127,104) / 974,048 um2), 60.1% without;
the spare check passes (31 modules, 1.948%, farthest register 184.05 um);
the route check passes in all three modes. The 62% bar was met on the first
route, so the outline was fixed from this run and no further attempt ran.
The top, ``msdd_top_r2``, met the same shorts in one spare pin
(``spare_m14_low2``) and routed clean with the same setting: 33 modules,
3.916%, farthest register 188.19 um, utilization 0.759.

Mutants of release 2.0's top
----------------------------

``signoff run signoff/msdd_top_r2.toml --only design,mutants -j 3`` at
``37e6b29`` (1,231 s, its own ``--out``) drew the same 30 mutants and 20
controls as release 1.3.1's top, whose RTL and bench release 2.0's are: the
design's own bench catches 25 of 30 (83.3%) and 18 of 20 in control (90%),
mutant 4 is proved equivalent, and the survivors are 3, 10, 13, 23 and 28,
23 caught only by the extra bench (``msdd_tb.test=uncontended,inside``).
Every proof of the mutant check ran under ``prlimit --cpu=20`` (its
``proofs/*.log.cmd``) at the configuration's ``patience = 10``, so the
``tool:`` reason of release 1.3.1 still holds in this command.

Release 1.3.1 gave each of these survivors a project check that was seen to
fail on a hand-made copy (``runs/mutants_release.rst``), and those checks are
now in the sources: the state checkers of ``tb/msdd_state_checker.sv`` for 3
and 28 (and 13's collector checker), ``make check-index-proof`` for 10, and
the engine clock check for 23. The copies were made again on the folded
sources of ``37e6b29`` (``git archive`` of ``rtl``, ``tb`` and ``tests``, one
edit each, ``INSIDE=1 tb/run_bench.sh`` in Verilator):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Copy
     - Run
     - First errors
   * - Survivor 3: ``& ~hold`` dropped from ``mem_request`` in
       ``msdd_traceback``
     - ``bist_traffic``, FAIL
     - "u_det2.u_traceback.traceback_hold_checker: survivor memory request
       during a BIST hold (write 1, read 0)" at cycle 37,478, then
       ``u_det3`` at 53,599
   * - Survivor 28: the clear branch of ``msdd_traceback`` sets
       ``bit_valid`` as the branch after it does (the mutant's condition
       stuck at 0 for that register alone)
     - ``bist_traffic``, FAIL
     - "u_det2.u_result.result_bits_checker: header sent after 257 bits
       entered the result register, expected 256" at cycle 119,306, then
       ``u_det0`` at 398,037 and 513,696
   * - ``& ~res_grant`` dropped from ``res_req`` in ``msdd_result`` (the
       collector checker's copy, for 13)
     - ``uncontended``, FAIL
     - "u_collect.collect_request_checker: requests 0011 meet outside a BIST
       hold" at cycle 14,283

Each edit is made in the module, so in every instance. The survivor 28
copy gives release 1.3.1's first ``u_det0`` error at the same cycle; the
survivor 3 copy fails first in ``u_det2``, 125,000 cycles before the
``u_det0`` error that release 1.3.1 records. A first copy for survivor 28
that left ``bit_valid`` as it was on a clear failed too ("5388 bits"),
and is not the mutant. The main bench was not run on these copies. ``make check-index-proof`` and
its self-test, which hold survivor 10's claim, run in CI.

Whole sign-off runs in the working build
----------------------------------------

With the configurations of ``37e6b29``, one whole run at a time, beside
other work:

- ``signoff run signoff/msdd_detector_r2.toml -j 6``: SIGNOFF FAIL on two
  items, 29 passed (1,791 s). ``record``: ``runs/signoff.csv`` had no row
  for the level yet, which the release run's ``--record`` writes.
  ``mutants``: with no mutant on, ``test=workload,inside`` failed with
  "0 traceback state checkers bound, expected 4". The mutant runs read the
  detector flat and the top's RTL around it, so the collector's state
  checker bound and the tracebacks' and results' had nothing to bind to.
  The detector's extra bench now leaves ``tb/msdd_state_checker.sv`` to the
  top's, which runs the same bench on the same RTL with every checker bound
  (``8f5b16d``). ``--only design,mutants`` then passed (722 s): 26 of 30 by
  the design's own bench (86.7%), 17 of 20 in control (85%), six mutants
  set aside by rule and redrawn, survivors 4, 18 and 21 (and 93 in control).
  Setup +0.315 ns, hold +0.069 ns, power 45.77 mW, IR 0.070%, coverage 100%
  of lines and 99.8% of branches.
- ``signoff run signoff/msdd_top_r2.toml -j 8 --record``: SIGNOFF FAIL on
  ``levels`` alone (the detector's run above said FAIL), 30 passed
  (1,670 s for its mutant check): setup +0.298 ns, hold +0.110 ns, power
  202.78 mW, IR 0.627% on the 88 + 88 feed points of its own list, latency
  margin 173 cycles, ratio 1.967. The rows that ``--record`` wrote were not
  kept; the release run writes its own.
- Flat timing on those sign-off outputs (``make check-flat-timing`` and
  ``check-flat-timing-kit``): Liberty 0.1.3 setup +0.299 ns (``rst_n`` into
  ``u_det3``'s reset synchronizer), hold +0.069 ns; Liberty 0.1.4 setup
  +0.076 ns, inside ``u_det2``'s derotator (``sine_1[3]`` to
  ``out_im[9]``), hold +0.058 ns; the worst path across a detector's edge
  +0.277 ns on 0.1.4 (``u_cdc.cfg_doppler_delta[23]`` into ``u_det3``).
- ``make check-ir-bist``: IR BIST PASS, detector 0.069%, top 0.319%.
- ``make equiv`` and ``equiv-selftest`` at all four levels: EQUIV PASS.

The release run
---------------

On this machine (15 cores, 47 GB), alone, in a fresh clone of ``588e407``
whose ``build`` is a link to an empty folder, with the lock files beside
the clone:

1. ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``: release 2.0's
   four levels from RTL to GDS at 4 threads, the whole sign-off runs of
   ``msdd_detector_r2`` and ``msdd_top_r2`` with ``--record`` on 12 cores,
   the spare check, every project check and the hand-off views.
2. ``signoff run signoff/msdd_detector_r2.toml --release -j 12``, then
   ``signoff run signoff/msdd_top_r2.toml --release -j 12``, on the outputs
   of step 1.
3. ``make signoff RELEASE=1.4 SIGNOFF_JOBS=12`` in the same clone: release
   1.4's nine levels, its whole runs and checks, on release 1.3.1's copy of
   the sources.

``make signoff`` summary (``build/signoff_summary.txt``; the uncommitted
change is the rows that ``--record`` added to ``runs/signoff.csv``, now
committed at ``f60b8b9``)::

   Sign-off summary of commit 588e407 with uncommitted changes, release 2.0, top msdd_top_r2 with detector msdd_detector_r2, 4 threads, 2026-12-26 09:43
   Sign-off runs with --record

   step                        verdict  seconds  figure
   flow-msdd_detector_r2_base  PASS          74  final.gds written, flow's own timing setup +0.346 ns, hold +0.082 ns
   flow-msdd_detector_r2       PASS          28  final.gds written, flow's own timing setup +0.344 ns, hold +0.082 ns
   flow-msdd_top_r2_base       PASS          40  final.gds written, flow's own timing setup +0.367 ns, hold +0.127 ns
   flow-msdd_top_r2            PASS          24  final.gds written, flow's own timing setup +0.366 ns, hold +0.127 ns
   signoff-detector            PASS        1193  SIGNOFF PASS, setup +0.315 ns, hold +0.069 ns
   signoff-top                 PASS        1158  SIGNOFF PASS, setup +0.298 ns, hold +0.110 ns
   spare-check                 PASS           6  detector 31 modules, 1.948 %, reach 184.05 um, top 33 modules, 3.916 %, reach 188.19 um
   scan-shift                  PASS           2  detector 12 chains of 3639 flops, top 56 chains with 2311 own flops
   xprop                       PASS           2  RTL known from cycle 1, netlist known from cycle 1 (limit 16)
   bist-netlist                PASS           4  bist_done after 5145 cycles (limit 6000), bist_fail 0, stuck copy bist_fail 1
   flat                        PASS           7  setup +0.299 ns (func slow), hold +0.069 ns (func fast), Liberty 0.1.3
   flat-kit                    PASS           8  setup +0.076 ns (func slow), hold +0.058 ns (func fast), Liberty 0.1.4
   ir-bist                     PASS         717  worst drop detector 0.0690 % (0.828 mV), top 0.3186 % (3.823 mV) (msdd_top_r2)
   power-sources               PASS           0  feed at both ends of 44 VDD and 44 VSS TopMetal2 stripes
   antenna                     PASS         615  0 markers on the merged top
   tm2                         PASS           4  top 0 violations (wide-line spacing: none, no line is wider than 5.0 um), detector 0 violations (no TopMetal2)
   layout-checks-detector      PASS          10  floorplan and scan check passed, route check passed in func, bist and shift mode
   layout-checks-top           PASS           8  floorplan and scan check passed, route check passed in func, bist and shift mode
   views                       PASS          29  29 views of commit 588e4076666ff14f2fe83189891a684190faddb3-dirty, read-back check passed at msdd_detector and msdd_top

   19 steps: 19 passed, 0 failed, 0 not run
   MAKE SIGNOFF PASS

The routed layouts equal the working build's of the trial and whole runs:
``final.def`` of ``msdd_detector_r2`` ``12c4987b...``, of ``msdd_top_r2``
``8a730492...``, ``final.v`` ``3ae95fbf...`` and ``ebb0fb71...``; the
committed pictures were drawn from them.

``signoff run --release``:

- ``msdd_detector_r2``: SIGNOFF PASS, 31 passed (966 s). Mutants: 26 of 30
  caught by the design's own bench, 2 proved equivalent and 1 set aside by
  rule, survivors 4, 11, 18 and 21; control 17 of 20, survivors 93 and 103.
- ``msdd_top_r2``: SIGNOFF FAIL on ``mutants`` alone, 31 passed (1,078 s):
  "83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)",
  survivors 3, 10, 13, 23 and 28, control 18 of 20 (92 and 110 survive), the
  draw of release 1.3.1's top. Of the 63 proof and spread command lines in
  ``mutants/proofs``, 52 run ``prlimit --cpu=20`` and 11 ``prlimit
  --cpu=21``, at ``patience = 10``, so the ``tool:`` reason still holds.

``make signoff RELEASE=1.4`` in the same clone: MAKE SIGNOFF PASS, all 24
steps, 3,560 s, with release 1.4's figures (lean detector setup +0.416 ns,
hold +0.092 ns, 739 s; lean top setup +0.460 ns, hold +0.119 ns, 1,252 s;
flat timing +0.300 / +0.092 ns on Liberty 0.1.3 and +0.193 / +0.075 ns on
0.1.4; BIST IR 0.0742% and 0.3265%; the feed check against release 1.0's
list; 0 strict antenna markers; views read back), and release 1.4's layouts
byte for byte:

=====================================  ================================
File                                   MD5
=====================================  ================================
``msdd_detector_lean/final.def``       ``baa1ec188aaa0ccac78b78105106573d``
``msdd_top_metal_eco/final.def``       ``6ac1b612781f2047dad3a1f757dc399d``
``msdd_top_metal_eco/final.v``         ``7fb7094b41894d3bc9722098fdf9df9e``
``msdd_detector_spares/final.def``     ``539ca6b4cc4eb21f06b40f0b8795ef52``
``msdd_detector_spares/final.v``       ``1fb8d71d88d6ff54d15d1b726b5e04e0``
=====================================  ================================

The clone's ``git status`` showed ``runs/signoff.csv`` alone changed, by the
rows of step 1. The release run ran from 08:38 to 11:17, alone on the
machine until 11:03, when CI started beside its last checks (BIST-mode IR,
the strict antenna check and the views of step 3).


CI on the release
-----------------

``.ci/run`` in a fresh clone of ``b7d1fc9`` (``588e407`` with records and
documents), with an empty ``HOME``: passed, 33 steps, ``make ci`` 2,047 s,
248 s over the 30 minutes that CI aims at. It started at 11:03, while the
release run's ``make signoff RELEASE=1.4`` ran its last checks until 11:17.
The detector lane (the detector's mutants 1,417 s, the index self-test
624 s) and the layout lane (``check-ir-bist`` 837 s and its self-test 354 s,
against 539 and 165 s alone in release 1.4's CI) ended last. Step times are
in ``checks/ci.rst``. No CI run of release 2.0 was made alone on the
machine, so CI within 30 minutes stays open.
