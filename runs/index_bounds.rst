Array index bounds
==================

Two reads in the detector can pass the end of their arrays. Stage 5 of
``msdd_engine`` reads ``multiple_re`` and ``multiple_im``, five entries each,
with the 3-bit selects ``cosine_select`` and ``sine_select``. These stay in 0
to 4 only while ``phase_4`` stays in 0 to 8. ``msdd_result`` reads
``bits[(word - 1) * 32 +: 32]`` from its 256 decided bits, which stays inside
only while ``word`` is 1 to 8. Simulation gives x for a read past the end and
synthesis gives any value, so the detector's equivalence job lets an x of the
RTL take any value. This record shows in the extra bench and by proof that no
read that is used passes an end, and which equivalence jobs still need that
setting. Every figure below comes from the working tree on top of commits
``cdcd51f`` to ``3c1fdf3``, which differ in no file under ``rtl``, ``tb`` or
``tools``. The last runs of the extra bench also carried an uncommitted change
of the bench's descriptor sequence, which leaves every count unchanged.

When a read is used
-------------------

The stage-5 registers load at every edge of the engine's gated clock, but
their value reaches the loop only for a valid symbol. With ``valid_4`` at 1 the
rotated reference passes stages 6 to 8 and is read back eight edges later by
the next symbol of the same hypothesis. With ``valid_4`` at 0 it is never read,
because every hypothesis starts with a first symbol, which replaces the
reference by 0, and then takes one symbol every eight edges without a gap. The
engine checker asserts this second fact as well, so the definition rests on a
check rather than on a reading of the sequencer.

The result unit loads ``res_data`` from its read in every cycle in which
``sending`` is 1 and raises ``res_valid`` with it, so every such read is sent.

What is asserted
----------------

``tb/msdd_index_checker.sv`` binds one checker into each engine and each
result unit, eight in all, and the extra bench compiles it.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Checker
     - Sampled at
     - Asserted
   * - ``msdd_engine_index_checker``
     - Each engine clock edge with ``valid_4`` at 1
     - ``phase_4`` is at most 8, ``cosine_select`` and ``sine_select`` at
       most 4, and all three are known
   * - ``msdd_engine_index_checker``
     - Each engine clock edge with ``in_valid`` at 1 and ``in_first`` at 0
     - ``valid_4`` was 1 four edges earlier, so the symbol reads a reference
       that a valid symbol wrote
   * - ``msdd_result_index_checker``
     - Each clock edge with ``sending`` at 1
     - ``word`` is known and in 1 to 8

The checkers start once the unit's reset has acted, at a falling edge of its
synchronized reset or at a clock edge while it is low. The bench's simulator
applies an asynchronous reset only at an edge, so an engine whose reset was
already low at time 0 keeps the random start state of
``+verilator+rand+reset+2`` until its gated clock first runs. Before that
first reset the engine checker skips seven engine edges, in which such a state
leaves the three derotator stages and the four engine stages up to stage 4.
No symbol of a search can reach stage 4 or be read back within them.

A failed assertion counts as a probe error, which fails the run. At the end of
every ``+inside`` run the bench prints each checker's count and fails if a
checker made no check or if other than eight are bound. With none bound, as
in the flat netlists of the sign-off mutants, it says so and checks nothing.
A run that never prints the counts fails from the checkers' final block.

Runs and counts
---------------

The extra bench (``INSIDE=1 tb/run_bench.sh`` with ``tb/runs_inside.txt``, and
the ``[[extra_bench]]`` entries of both sign-off configurations) now has all
ten runs of the main bench with ``+inside``, and keeps its ``resets`` run from
seed 5. Each count below is the sum over the four instances, and the smallest
count of a single checker is given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 40 22 18 20

   * - Run
     - Engine checks
     - Result checks
     - Time (s)
   * - ``workload``
     - 286,720 (71,680)
     - 224 (56)
     - 0.84
   * - ``uncontended``
     - 61,440 (10,240)
     - 48 (8)
     - 0.34
   * - ``doppler``
     - 645,120 (153,600)
     - 504 (120)
     - 1.57
   * - ``config``
     - 204,800 (51,200)
     - 160 (40)
     - 0.79
   * - ``framing``
     - 51,200 (10,240)
     - 40 (8)
     - 0.31
   * - ``bist``
     - 61,440 (10,240)
     - 48 (8)
     - 0.51
   * - ``bist_traffic``
     - 143,992 (33,354)
     - 64 (16)
     - 1.37
   * - ``bist_grant``
     - 307,200 (71,680)
     - 192 (40)
     - 3.23
   * - ``resets``, seed 11
     - 176,866 (20,802)
     - 136 (16)
     - 1.36
   * - ``resets_commit``, seed 23
     - 768,000 (61,440)
     - 600 (48)
     - 7.61
   * - ``resets``, seed 5
     - 176,866 (20,802)
     - 136 (16)
     - 0.78

The two ``resets`` runs count alike because the seed only draws the start
state. The extra bench took 110 s to build and 18.7 s for the eleven runs,
with other work on the machine (16.3 s and 17.1 s in two earlier runs of the
same bench). Its four runs took 3.4 s before. That leaves it inside the 40 s
that the sign-off command allows the runs of a bench. The eleven runs also passed,
with every checker counting, in the four-state simulator of ``tools/`` from
an unknown start. With ``--only coverage`` and ``--only mutants`` the sign-off
command passed on ``msdd_top`` with the new extra bench (151 s and 585 s). Its
mutants run on a flat netlist, where every run reported that no checker was
bound, and the four survivors are those that *Top-level testbench*, section
*Mutants and coverage*, lists.

Self-test
---------

``make check-index-selftest`` copies the RTL and the bench into
``build/index_work/selftest``, puts in the three faults of
``checks/index_spoil.sh`` and runs ``uncontended +inside`` on the copy. The
run must fail with each checker's message. It did, in 97 s with the build:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - First message
   * - ``sine_select`` computed as 5 minus ``cosine_select``
     - ``ERROR cycle 591: ...u_det0.g_engine[0].u_engine.engine_index_checker:
       rotation read out of range, phase_4 4, cosine_select 0, sine_select 5``
   * - Sending stops after word 9
     - ``ERROR cycle 11098: ...u_det0.u_result.result_index_checker: bit word
       read out of range, word 9 while sending (1 to 8)``
   * - Slot 5 starts a search without ``in_first``
     - ``ERROR cycle 560: ...u_det0.g_engine[0].u_engine.engine_index_checker:
       a valid symbol reads a reference rotated for an invalid slot``

Proofs
------

``make check-index-proof`` runs ``tests/formal/index.sby`` with SymbiYosys 0.68
and Yosys 0.69 (yices). Each property module is bound into its unit, and no
input of either unit is constrained. Registers start in any state, and the
asynchronous resets are read as synchronous resets whose value shows at once,
as the proof flow does by default.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Task
     - Claim
     - Result
     - Cover
   * - ``engine``
     - From the first clock edge on, ``phase_4`` is at most 8 and both
       selects at most 4
     - Proved by k-induction, depth 2, 1 s
     - ``phase_4`` = 8 at step 1
   * - ``result``
     - After the first reset, ``word`` is in 1 to 8 whenever ``sending`` is 1
     - Proved by k-induction, depth 16, 1 s for both claims of the task
     - Word 8 sent at step 10
   * - ``result``
     - After each send cycle that follows the first reset, with no ``clear``
       in it and ``rst_n`` high in the next cycle, ``res_data`` equals the
       slice of ``bits`` that the sent ``word`` names, and that ``word`` is
       in 1 to 8
     - Proved with the claim above
     - Word 8 matched, with data other than 0, at step 11

The data claim does not reuse the design's offset. The property module keeps
``sending``, ``word`` and ``bits`` of each cycle and in the next cycle compares
``res_data`` with ``sent_bits[slice * WORD_W +: WORD_W]``, where ``slice`` is
``sent_word - 1`` cut to 3 bits. Its read therefore lies inside ``bits`` by the
width of its index alone, and any read of the design outside ``bits``, or
inside it at the wrong slice, fails the claim for some content of ``bits``.
The engine's claim holds for every edge, valid or not, because ``phase_4`` is
the sum of the best state's three bits, weighted 1, 3 and 3, and its decision
bit. The proofs do not model x, which the four-state runs cover.

A read past the end of ``bits`` is 0 in the proof. Yosys keeps the design's
read as a ``$shiftx`` cell, and its SMT-LIB2 output writes that cell as a
logical right shift of the zero-extended vector, so the bits past the end are
neither x nor free values. A separate proof of a small module outside the
project showed that every read wholly past the end of an 8-bit vector is 0,
and the counterexample of the self-test below shows ``res_data`` at 0.

Self-test
~~~~~~~~~

``make check-index-proof-selftest`` runs the three prove tasks on spoiled
copies, which ``checks/index_spoil.sh`` lays out. The copy in ``rtl`` carries
the three faults of the bench's self-test. A second copy in ``rtl_data``
carries only the change of mutant 10, in which the bit word read becomes
``bits[({1'b1, word[2:0]} - 1'b1) * WORD_W +: WORD_W]``. Bit 3 of the
subtraction's input is then forced to 1, and words 1 to 7 read 256 bits past
the end. The word bound cannot see this fault, because ``word`` itself is
unchanged, so the earlier ninth-word fault stays in its own copy. The task
``result_data`` reads the second copy's ``msdd_result.sv``. Every task must
fail in the base case on its own assertion line and on no other, and the
check fails on anything else. Both cases were tried: with the second copy left
unspoiled the check reported that ``result_data`` failed on nothing, and with
the ninth-word fault in its place it reported line 24.

.. list-table::
   :header-rows: 1
   :widths: 16 40 26 18

   * - Task
     - Fault
     - Failing assertion
     - Step
   * - ``engine``
     - ``sine_select`` computed as 5 minus ``cosine_select``
     - ``engine_index.sv`` line 20
     - 1
   * - ``result``
     - Sending stops after word 9
     - ``result_index.sv`` line 24
     - 11
   * - ``result_data``
     - Mutant 10
     - ``result_index.sv`` line 47
     - 4

The ``result_data`` run ends with::

  summary:   failed assertion msdd_result._witness_.check_73 at result_index.sv:47.7-47.95 step 4
  INDEX PROOF SELFTEST PASS

In its counterexample the unit is reset at step 0, sends the header at step 2
and word 1 at step 3. At step 4 ``res_data`` is 0, while bits 31 to 0 of the
previous cycle's ``bits`` hold 1. ``make check-index-proof`` took 2.7 s for its
four tasks and the self-test 1.9 s, each task 1 s or less. These figures
come from commits ``55df6a1`` and ``0c38224``, which change no file under
``rtl``, ``tb`` or ``tools``. ``make check-index-selftest`` still passed on
the same files, with each checker's message, in 101 s with the build.

This proof is the project's check behind survivor 10 of the top's mutant draw
(*Mutants at the release bars*, section *Survivors left*). That mutant reads
outside the result register. The data claim rules such a read out, and the
spoiled copy shows the claim failing on it, while the main bench's simulator
(Verilator) wraps the offset and returns the same bits.

Before the data claim, the property module of ``2a96096`` was run on the
mutant's copy as well, and its word bound was proved and its cover reached.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check on mutant 10
     - Before
     - After
   * - Proof of the ``result`` task on the mutant's copy
     - Proved
     - Fails on ``result_index.sv`` line 47 at step 4
   * - Sign-off mutant check with the main bench
     - Survives
     - Not run again, the bench is unchanged

Equivalence
-----------

Step 1 of ``make equiv`` (RTL against the synthesized netlist) was run in
``build/index_work/equiv`` on the netlists that the layout flow had last
written under ``build``, once with the jobs of ``tools/equiv`` and once with
``golden_x: dont_care`` taken out. Both layout steps passed as well. Only exit
0 passes.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Level
     - x of the RTL
     - Result
     - Time (s)
   * - ``msdd_detector``
     - any value
     - exit 0
     - 9
   * - ``msdd_detector``
     - must agree
     - exit 2, 9,317 points undecided at the 600 s budget
     - 543
   * - ``msdd_detector``
     - must agree
     - exit 2, the same 9,317 points at a 1,500 s budget
     - 1,306
   * - ``msdd_top``
     - any value
     - exit 0
     - 1
   * - ``msdd_top``
     - must agree
     - exit 0
     - 1

At the top the detector is a black box, so its reads are not in the job. The
top's own reference still holds x constants, the defaults of choices whose
selects cover every case, and the job proves that the netlist agrees whatever
they hold. The top therefore no longer needs the setting. In the detector
the checker names 68 points in ``res_data`` that part with ``word`` at 14
while ``sending``, finds no run that reaches such a state, and cannot rule one
out. Its settings offer no way to free single reads, so the detector keeps
``golden_x: dont_care``, now backed by the checkers and proofs above.

Not checked
-----------

The checkers bind to RTL modules, so gate-level runs and the flat netlists of
the sign-off mutants are not checked. The bench's result checker asserts
``word``, the source of the offset, and not the offset itself, so a fault
inside ``word - 1`` is seen by the proof alone. The proof runs on the RTL, and
its second copy restates mutant 10 in the source. The mutant itself, which the
sign-off draws in its own reading of the RTL, was not run through the proof. The data claim covers the
bit words and not the header word or ``res_valid``. The gap-free sequence of
symbols that defines a used read is asserted in the bench but not proved. The
job files in ``tools/equiv`` are unchanged in this tree.
