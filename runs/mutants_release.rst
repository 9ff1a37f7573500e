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
notes, from reading the RTL; the induction for 13 is written out here. None of
them is backed by a proof of this project.
