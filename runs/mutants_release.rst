Mutants at the release bars
===========================

At a release, the sign-off's mutant check counts the design's own bench alone:
26 of 30 mutants over all modules and 14 of 20 in control logic must be caught.
The extra bench, with its checkers bound inside the design, does not count
there. This record gives the verdicts of the default draw at both levels with
the main bench alone, before and after the bench change of this record, and
the cause of every survivor that is left.

Runs
----

Each run is ``signoff run CONFIG --only design,bench,mutants -j 4`` on a copy
of the level's configuration with the ``[[extra_bench]]`` table taken out, so
that the count is the one that binds at a release. "Before" is the bench of
commit ``9a658e8``; "after" is the same bench with the descriptor change
below, committed with this record. The RTL and the draw are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``msdd_detector``
     - 25 of 30 (FAIL)
     - 26 of 30 (pass)
     - 17 of 20 (pass)
     - 17 of 20 (pass)
   * - ``msdd_top``
     - 25 of 30 (FAIL)
     - 25 of 30 (FAIL)
     - 18 of 20 (pass)
     - 18 of 20 (pass)

The mutant check reported, after the change::

    msdd_detector  PASS  mutants  all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
                                  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
    msdd_top       FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
                                  control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The main bench's ten runs take 12.6 s of simulation together on this
machine, against the sign-off's 40 s, read from the runs' own reports. Under
the mutant build the longest run (``resets_commit``) takes 11 to 13 s of its
15 s processor limit; no run was made longer here.

What changed
------------

The bench gave bursts the descriptors 1001h, 1002h and so on, so bit 14 of a
descriptor was never 1. The header carries the descriptor in bits 31:16, and
the detector's mutant "``u_result.header[30]`` stuck at 0" (number 14 of its
draw) therefore changed nothing that the bench compared. The bench now gives
burst n + 4 the complement of burst n's descriptor. An instance takes bursts
n and n + 4 in turn, so every instance drives every bit of the descriptor
field both ways in each run with eight bursts or more. With it, ``framing``
catches mutant 14 by its descriptor mismatch. The top's draw has no mutant
on the descriptor path, so its count does not move.

Survivors left
--------------

Detector, all modules (4, within the 4 that the bar allows):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Number
     - Change
     - Why the main bench does not fail
   * - 4
     - ``burst_start`` stuck at 1 as the enable of ``burst_desc``
     - The register then reloads in every cycle from the searched buffer's
       descriptor. The buffer select flips as the rerun's drain ends, and the
       header loads ``burst_desc`` in the next cycle, when it still holds the
       searched burst's descriptor. Only a header load that waits for an
       earlier result still unsent would take the other buffer's descriptor,
       and an instance's previous result leaves a whole search before that.
   * - 11
     - The engine clock gate's scan enable stuck at 1
     - The engine clock then runs in every cycle, which costs power only.
       The extra bench's engine clock check counts the gated clock's edges
       while the block is idle, but it reaches inside the design, which the
       main bench may not. It was not run on this mutant here.
   * - 18
     - ``sample_first`` without its reset
     - The register is read only with ``sample_valid``, which is reset, and
       takes ``smp_first`` in the first cycle after reset.
   * - 21
     - ``written`` set on ``write_start``
     - ``written`` only lets the rerun's drain end, in its last fixed cycle.
       In every run the last survivor write comes before that cycle, so the
       drain ends in the same cycle either way.

Top, all modules (5, one over the 4 that the bar allows):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Number
     - Change
     - Why no port shows it
   * - 3
     - ``~hold`` dropped from ``u_det0``'s survivor memory request
     - The clear that comes with the hold stops the traceback one cycle later,
       so the mutant adds at most one survivor memory access, in the first
       cycle of a BIST request. Its read data leaves with the cleared read
       pipeline, and March C- writes every word before it reads one.
   * - 10
     - Bit 3 of ``word`` stuck at 1 in ``u_det3``'s ``word - 1``
     - Words 1 to 7 then read 256 bits past the end of the result register.
       Verilator wraps the offset and returns the same bits; a four-state
       simulator would show unknown words.
   * - 13
     - ``u_collect.last_source`` never updated, which makes the result
       collector a fixed priority
     - The priority matters only when two instances request together. A
       search starts at the later of its burst's last word and the instance's
       previous search end plus the fixed search length, and bursts are sent
       at one word a cycle in instance order, so by induction on the dispatch
       order two searches start at least 256 cycles apart and their results
       never wait together outside a BIST hold, which discards them.
   * - 23
     - ``u_det2``'s engine clock enable stuck at 1
     - As number 11 of the detector: power only. The extra bench's engine
       clock check caught it in the runs recorded in the bench's notes.
   * - 28
     - ``u_det2``'s ``bit_valid`` not cleared by ``clear``
     - A read already in the pipeline shifts one more bit into the result
       register of a burst that the session discards. The next traceback
       shifts in all 256 bits.

Both control draws pass. Their survivors are the detector's 93 (the engine
clock enable without its reset), 103 and 107, and the top's 92 and 110.

Result
------

The detector meets both release bars with its own bench. The top stays one
short over all modules: each of its five survivors leaves every port
unchanged under the traffic that the interface allows, and the sign-off's
design check fails a main bench that binds a checker inside the design (tried
here with the engine clock probe, which the check reported as "1 places where
the bench reaches inside the design"). With the extra bench, which counts
outside a release, the top catches 26 of 30. The bar stays open in
``signoff/pending`` as the project's own row ``release:msdd_top:mutants``,
which the sign-off command does not read, so that non-release runs, where
nothing fails under it, stay valid. A release run of the top therefore fails
on mutants. Changing the design or the draw to remove a survivor is not done.

The reasons for survivors 3, 10, 13 and 28 were given before in the bench's
notes, from reading the RTL; the induction for 13 is written out here. Up to
release 1.3 none of them was backed by a check of this project. Release 1.3.1
backs each one with a run or a check (below).

Release 1.3.1
-------------

Release 1.3's top still failed this bar in its release run, 25 of 30 with
the same five survivors. Release 1.3.1 answers each survivor with a test, the
sign-off's own proof or a check of this project, and changes no layout and
no RTL. The runs below are on the metal ECO top, ``msdd_top_metal_eco``.

What the mutant check decided
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two runs of ``signoff run CONFIG --only design,bench,mutants -j 7``, each with
its own ``--out``, on release 1.3's sources and bench at ``2a96096``: one on
``signoff/msdd_top_metal_eco.toml`` as it stood, with the extra bench, and
one on a copy without the ``[[extra_bench]]`` include, which is the count that
binds at a release. The draw is release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - All
     - Control
     - Mutant check
   * - Main bench alone
     - 25 of 30, FAIL (mutant 4 proved equivalent)
     - 18 of 20 (mutant 100 proved equivalent)
     - 452 s
   * - With the extra bench
     - 26 of 30, pass (note: 83.3% by the design's own bench alone)
     - 20 of 20
     - 479 s

For every survivor the check ran a proof that the mutant changes no output,
a ``yosys-abc`` job under ``prlimit --cpu=20`` on a model with the SRAM
macros cut out, and the RAM-pin analysis that sets a mutant aside, under
``prlimit --cpu=21``. Every survivor's proof log is empty: each proof was
stopped at its 20 s limit with no decision, so none was proved and none gave
a counterexample. The RAM-pin analysis reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Survivor
     - Proof of no output change
     - RAM-pin analysis
   * - 3
     - Undecided at 20 s
     - No output, stopped at 21 s
   * - 10
     - Undecided at 20 s
     - Undecided, still adding frames (frame 27 at 15.5 s)
   * - 13
     - Undecided at 20 s
     - No output, stopped at 21 s
   * - 23
     - Undecided at 20 s
     - Undecided, frame 118 at 18.6 s
   * - 28
     - Undecided at 20 s
     - Undecided, frame 25 at 16.2 s
   * - 92
     - Undecided at 20 s
     - Counterexample: the mutant shows beyond the RAM's pins in frame 13,
       so it is not set aside
   * - 110
     - Undecided at 20 s
     - Undecided, frame 100 at 14.9 s

No proof printed a counterexample with inputs, so there was none to turn
into a bench case. With the extra bench, survivor 23 is caught by
``uncontended`` with the engine clock check, and control survivors 92 and 110
by ``bist`` with the macro guard. Survivors 3, 10, 13 and 28 survive both
benches.

Patience
~~~~~~~~

The configuration key ``patience`` multiplies every tool's time-out. It was
tried at 30 in the run's own file and at 10 in the top's shared settings,
each on the main bench alone, with the same command. In both runs every
proof's command line still read ``prlimit --cpu=20``, every RAM-pin
analysis ``--cpu=21``, and the bench runs' CPU limits (11 to 35 s, one for
each run) were those of the run without it. The verdicts were the same seven
survivors, and the check took about as long.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Main bench alone
     - ``patience``
     - All
     - Mutant check
   * - As release 1.3
     - not set
     - 25 of 30
     - 452 s
   * - Run's own file
     - 30
     - 25 of 30
     - 432 s
   * - Top's shared settings
     - 10
     - 25 of 30
     - 469 s

So at this version of the command (1.6d) ``patience`` does not reach the
mutant check's proofs, and no survivor's proof can be given more time from
the configuration. ``signoff/msdd_top.common.toml`` sets ``patience = 10``
all the same, ten times the proofs' 20 s, since the proofs that printed
progress were still adding frames at 15 to 19 s, and the setting leaves the
proofs' limits as they were. Nothing was proved or set aside in place of a
survivor, so nothing new was drawn.

Better tests
~~~~~~~~~~~~

The third patch of ``eco/`` (``eco/bench_reach.patch``) puts the traffic
that the survivors' arguments lean on into two existing runs, since the main
bench already has the twelve runs that the sign-off allows. Each case offers
four bursts back to back, one to each instance, after a core reset that
aligns the dispatch order. The run first measures each instance's header
delay from its burst's last sample at the ports (10,811 to 10,808 cycles) and
then starts a BIST session or a core reset at a chosen offset from the target
instance's header, so that the main bench stays at the ports.

- ``bist_traffic`` holds 57 sessions, four of them started over APB. They
  fall in ``u_det0``'s and ``u_det2``'s search (offset -6,000), rerun
  (-1,000 to -1,007, which meets every slot of the survivor writes), the
  start and middle of the traceback (-290 to -277, about -150), and the
  end of the traceback, the grant and the send with its last word (every
  third cycle from -36 to +9, while the next instance traces back). A start
  20 cycles or more before a header must lose that result and one 6 cycles
  or less before must let it through, every sent header must come on its
  cycle, and the counters must move by exactly the sent and discarded
  bursts.
- ``bist_grant`` holds 18 core resets of minimum length at the same
  phases of ``u_det0`` and ``u_det2``, after each of which a result whose
  last word left before the reset must be whole and on time, every counter
  reads 0, and the next four bursts pass.
- ``access_error`` adds the reset cases of the next section, and every run
  compares ``STATUS.COMMIT_DONE`` after resets.

Three checkers bound inside the design join the extra bench
(``tb/msdd_state_checker.sv``): no survivor memory request while an
instance is held for BIST (in every ``msdd_traceback``), never two result
requests at the collector outside a BIST hold (``msdd_collect``), and exactly
256 bits entering the result register between a clear or the end of a send
and the next header (every ``msdd_result``). Each counts the events that
show it was exercised, for example the holds that began with a survivor
access pending (8, 18, 14 and 17 for the four instances in ``bist_traffic``).

Each was run on a scratch copy of the patched sources with the mutant's
change made in the RTL of every instance, with ``tb/run_bench.sh`` and
``INSIDE=1 tb/run_bench.sh`` in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Copy
     - Main bench
     - Extra bench, first error
   * - Survivor 3 (``& ~hold`` dropped)
     - All 12 runs pass
     - ``bist_traffic`` fails: "u_det0.u_traceback.traceback_hold_checker:
       survivor memory request during a BIST hold (write 1, read 0)" at
       cycle 162,572, a session started 1,000 cycles before ``u_det0``'s
       header
   * - Survivor 28 (``bit_valid`` kept on ``clear``)
     - All 12 runs pass
     - ``bist_traffic`` fails: "u_det0.u_result.result_bits_checker: header
       sent after 257 bits entered the result register, expected 256" at
       cycle 398,037, and ``u_det2`` at cycle 530,902 after a session
       started over APB in its traceback
   * - ``& ~res_grant`` dropped from ``res_req`` (not a survivor)
     - All 12 runs fail (the collector hangs)
     - All 13 runs fail: "u_collect.collect_request_checker: requests 0011
       meet outside a BIST hold" at cycle 11,374

The new traffic reaches survivors 3 and 28, and no port shows either. For 3,
the extra access comes in the first cycle of the hold and reaches the
memory's enable one cycle later. The memory's BIST enable rises three cycles
after it, which leaves two quiet cycles where the macro guard needs one, the
read data leaves with the cleared pipeline, and March C- and the next rerun
write every word before reading it. For 28, a header follows only a new
traceback, which shifts in all 256 bits. Mutant 13 does not change the
requests, so the collector checker cannot fail on it: it shows, in every run,
that the fixed priority never acts, and it was seen failing on the copy in
the last row.

The sign-off's mutant runs read the design flat, so these three checkers
bind to nothing there and cannot raise the sign-off's figures, with or
without the extra bench. The macro guard and the engine clock probe bind to
kit cells and macros, which stay in place, and they catch 23, 92 and 110 in
the extra bench.

The main bench's twelve runs take 16.9 s of simulation together in
Verilator (10.6 s before), and the extra bench's thirteen 26.1 s, on the
sources of ``eco/bench_reach.patch`` as committed in ``a3e50dd``.

The same draw on release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run CONFIG --only design,bench,mutants -j 6`` on a copy of
release 1.3.1's ``signoff/msdd_top_metal_eco.toml`` without the extra bench,
with ``patience = 10`` from the shared settings, gave the same verdicts as
release 1.3: 25 of 30 over all modules (mutant 4 proved equivalent) and 18 of
20 in control (100 proved equivalent), survivors 3, 10, 13, 23, 28, 92 and
110. The longer bench made the bench check 246 s and the mutant check 684 s
(452 s on release 1.3's bench). Every proof's command line again read
``prlimit --cpu=20``.

What still stands
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - Survivor
     - What the command said
     - What catches or explains it now
     - Kind of check, and where
   * - 3
     - Survived both benches, proof undecided at 20 s at every
       ``patience``
     - No port shows it: the hold checker fails on the mutant's copy in
       ``bist_traffic`` while every port check passes. The extra access in
       the first cycle of a hold is overwritten before it is read.
     - Assertion inside the design (extra bench, ``tb/msdd_state_checker.sv``),
       seen failing on a copy with the mutant
   * - 10
     - Survived both benches, proof undecided at 20 s
     - The mutant reads 256 bits past the end of the result register,
       which Verilator wraps onto the same bits. It changes a port in a
       four-state simulator, so no simulation of the sign-off can catch it.
     - Proof of this project (``make check-index-proof``, task ``result``,
       ``runs/index_bounds.rst``), seen failing on a copy with the mutant
   * - 13
     - Survived both benches, proof undecided at 20 s
     - The fixed priority acts only on two requests at once, and the
       collector checker shows in every run that none meet outside a BIST
       hold, which discards them. The induction on the dispatch order above
       says why.
     - Assertion inside the design (extra bench), which cannot fail on this
       mutant; seen failing on a copy whose results keep requesting
   * - 23
     - Caught by the extra bench (``uncontended``), survived the main bench,
       proof undecided at 20 s
     - The engine clock check: the gated clock runs while the block is idle.
       Power only.
     - Check inside the design (extra bench, engine clock probe), which
       catches the mutant in the sign-off's own mutant run
   * - 28
     - Survived both benches, proof undecided at 20 s
     - No port shows it: the result bit checker counts 257 bits on the
       mutant's copy in ``bist_traffic`` while every port check passes. The
       next traceback shifts in all 256 bits before a header leaves.
     - Assertion inside the design (extra bench), seen failing on a copy
       with the mutant
   * - 92 (control)
     - Caught by the extra bench (``bist``), survived the main bench, the
       RAM-pin analysis found it visible beyond the RAM's pins
     - The macro guard sees write and read enables at once on the BIST port.
       The March still passes on the kit's model of the macro, whose handling
       of that pin state was not looked into.
     - Check inside the design (extra bench, macro guard), in the sign-off's
       own mutant run
   * - 110 (control)
     - Caught by the extra bench (``bist``), survived the main bench, proof
       undecided at 20 s
     - The macro guard counts 2,560 BIST operations in ``u_det3``'s
       sessions against 5,120. The other instances' Marches set the
       session's length, so no port shows the short one.
     - As 92

Neither the design, the draw nor ``[[mutants.keep]]`` was changed. With the
main bench alone the bar stays one short, 25 of 30 against 26. Four of the
five survivors of the bar (3, 13, 23 and 28) leave every port unchanged
under traffic that the checks of this project show reaching them, and the
command's proof of each stayed undecided at the patience set, because
``patience`` does not reach the mutant proofs. Survivor 10 is the only one
that changes a port, in four-state terms, and the bar allows four survivors.
The row ``release:msdd_top_metal_eco:mutants`` in ``signoff/pending`` therefore
gives a ``tool:`` reason from release 1.3.1 on.

In the release 1.3.1 run at ``a3e50dd`` (``runs/release_1_3_1.rst``), the
top's ``--release`` run counted 25 of 30 and 18 of 20 with the same
survivors, in a mutant check of 1,112 s, and its whole run with the extra
bench 26 of 30 and 20 of 20 in 1,488 s. Every proof there also ran under
``prlimit --cpu=20``.

Release 2.1's top: control survivor 100
---------------------------------------

Release 2.1's top (``msdd_top_r21``) keeps release 1.3.1's draw and its
survivors 3, 10, 13, 23 and 28 over all modules. In control it misses 92,
which only the extra bench catches (above), and 100: ``'state != IDLE'``
stuck at 0 in ``u_det0.u_bist.busy`` (``rtl/msdd_bist.sv`` line 120). At
release 2.0 and the older tops the command proves 100 to change no output
and draws another in its place; at release 2.1 the proof stays undecided, in
the whole run, the release run at ``d522e64`` and the mutant check run
again at ``2f9a5cd`` (``runs/release_2_1.rst``). Release 2.1 did not change
the BIST or the detector's hold logic; the place is release 2.0's code.

With 100, ``busy`` is always low. The detector reads ``busy`` only in
``bist_hold = bist_request | bist_busy`` (``rtl/msdd_detector.sv``), and the
top leaves its own BIST's ``busy`` open. ``make check-bist-hold-proof``
proves at release 2.1's top, by k-induction, that each detector's
``bist_hold`` equals its ``bist_request`` in every state reached after a
reset, with the SRAM macros' outputs free and every signal that the
clock-domain crossing hands to the core clock's side (configuration and the
APB side's BIST start) cut free (``79b73f3`` on; ``eadba3f`` cut the
BIST start alone): the BIST is busy only while the mode runs a session, and the mode
ends the session only once every detector's BIST is done
(``tests/formal/bist_hold``). The check also holds the RTL to ``busy``
having no other reader. So the mutant changes no port. The proof took 3 s
at depth 20 with an induction length of 3, the covers (each detector's BIST
busy under its request and in its March elements) were reached in 10 and
12 steps, and the self-test's copy, whose BIST starts on a fall of its
start, fails from reset on the property (both run at ``eadba3f``). The top's release bar is not moved by it: the command
counts 100 as a survivor all the same, and the control bar (18 of 20, at
least 14) passes.

Release 2.1's detector: survivor 4
----------------------------------

Survivor 4 of the detector's draw holds ``burst_start`` at 1 as the enable of
``burst_desc`` (``rtl/msdd_detector.sv``), which release 2.1's synthesis also
makes that register's clock-gate enable. ``burst_desc`` then reloads in every
cycle from the sample buffer's descriptor, and the result's header, its only
reader, loads it at ``trace_start``. The command's proof leaves it undecided
at every release.

``make check-burst-desc-proof`` (``d4ca8a6``) proves by k-induction, in the
detector with every input free and the SRAM macros' outputs free, that the
buffer's descriptor equals ``burst_desc`` from the cycle after
``burst_start`` to the end of the rerun's drain, so that a header loaded in
the first cycle of ``TRACE_WAIT`` takes the same descriptor with and without
the mutant; and it holds the RTL to ``burst_desc`` having no other reader
(``tests/formal/burst_desc``). The proof took 2 s at depth 20 with an
induction length of 1, its cover (a burst's search under way with its
descriptor taken) was reached in 9 steps, and its self-test's copy, whose
buffer takes a new burst into a full bank, fails from reset on the
invariant that carries the property.

Not proved: a header loaded after a wait in ``TRACE_WAIT``, which waits while
the instance's previous result is still unsent and would then take the
other buffer's descriptor with the mutant. The argument of release 1.3.1
stands for it: the previous result asks for the collector when its trace
ends, a whole search and rerun before the next ``TRACE_WAIT``, and the
collector's round robin serves it after at most three other results of
nine words each; while the collector is held for a BIST session, the
session's request aborts the burst (``FLUSH``) before the hold falls, so no
header is loaded. A proof of that would need the collector and all four
instances' result units with their timing, and was not built.
