Interfaces and registers
========================

This chapter gives what you see at the ports and registers of ``msdd_top`` and
``msdd_detector``. It is written so that a testbench can check the block from it
alone. Timing budgets are in the chapter :doc:`constraints`.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 18 10

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk``
     - in
     - 1
     - core, 153.6 MHz
     - west
   * - ``rst_n``
     - in
     - 1
     - asynchronous, active low
     - west
   * - ``in_valid``, ``in_first``, ``in_last``
     - in
     - 1
     - ``clk``
     - west
   * - ``in_data`` (I in 31:16, Q in 15:0)
     - in
     - 32
     - ``clk``
     - west
   * - ``in_desc``
     - in
     - 16
     - ``clk``
     - west
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
   * - ``out_valid``, ``out_first``
     - out
     - 1
     - ``clk``
     - east
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - east
   * - ``pclk``
     - in
     - 1
     - APB, 50 MHz
     - north
   * - ``presetn``
     - in
     - 1
     - asynchronous, active low
     - north
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - north
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - shift clock
     - north
   * - ``scan_in``
     - in
     - 56
     - shift clock
     - north
   * - ``scan_out``
     - out
     - 56
     - shift clock
     - north
   * - ``bist_start``
     - in
     - 1
     - asynchronous level
     - north
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - core registers, static after a session
     - north

Every output comes straight from a register. In functional use ``test_mode``
and ``scan_en`` are 0.

Sample stream (west)
--------------------

A word is transferred in a cycle where ``in_valid`` and ``in_ready`` are both 1.
A burst is 256 words, each a complex sample with I in bits 31:16 and Q in bits
15:0 (two's complement). The first word carries ``in_first`` = 1 and the
descriptor on ``in_desc``, and the last carries ``in_last`` = 1. ``in_desc`` is
read only with ``in_first``.

The receiver counts the words of the open burst and applies these rules:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transferred word
     - Outcome
   * - ``in_first`` = 1
     - Starts a new burst at word 0. An open burst is dropped and counted in
       ``DROPPED``.
   * - Word 1 to 254 of an open burst, ``in_last`` = 0
     - Stored.
   * - Word 255 of an open burst with ``in_last`` = 1
     - Stored, and the burst is queued and counted in ``ACCEPTED``.
   * - ``in_last`` = 1 on any other word, or word 255 without ``in_last``
     - The burst is dropped and counted in ``DROPPED``. Later words are
       discarded until the next ``in_first``.
   * - Any word while no burst is open, without ``in_first``
     - Accepted and discarded without counting.

A word with both ``in_first`` and ``in_last`` opens a burst and drops it at
once (one count). If a burst was open, it is dropped as well, so that word
counts two. A dropped burst never reaches the queue or the east port.

``in_ready`` is 0 while the core is in reset, until the committed configuration
has been applied after a core reset, from the start of a BIST session until the
block is idle again after it, and while no queue slot is free and no burst is
open. A burst holds its queue slot from its first word, so ``in_ready`` never
falls inside a burst for lack of space. The sender must hold a word while
``in_ready`` is 0, as usual for valid/ready.

Queue and dispatch
------------------

Up to eight complete bursts wait in the queue, in arrival order. The n-th burst
dispatched since reset goes to instance n mod 4 (``u_det0`` to ``u_det3``),
at one word per cycle, once that instance can take a burst. Because every burst
takes the same number of cycles in an instance, the instance in turn is always
the first to become free, and a burst never waits while another instance is
idle. Without contention, the last decided bit of a burst leaves the east edge
within 8,192/E + 2,800 cycles of its last sample entering the west edge
(E = ``ENGINES``, 1 in this design, so 10,992 cycles).

Decision stream (east)
----------------------

Each burst gives one result of nine words, sent in nine consecutive cycles with
``out_valid`` = 1. There is no back-pressure. ``out_first`` is 1 on the header
word. When ``out_valid`` is 0, ``out_first`` and ``out_data`` are 0.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:16
     - Descriptor of the burst
   * - 15:11
     - Winning Doppler hypothesis h (0 to 31). Its phase step per symbol is
       ``DOPPLER_BASE`` + h x ``DOPPLER_DELTA`` of the set the burst was
       searched with.
   * - 10:0
     - Metric: the winner's total metric shifted right by 10 and clamped to
       0 to 2,047

Words 1 to 8 carry the 256 decided bits. Word w carries symbols 32(w-1) to
32(w-1)+31, and bit 0 of word 1 is symbol 0, the first in time.

Two results are never interleaved. The order between results is free, because
requests from the instances reach the collector through different numbers of
bus stages: match results to bursts by their descriptors.

Registers
---------

The APB3 slave answers on ``apb_paddr[11:0]``. Accesses take two ``pclk`` cycles
(no wait state) except a ``COMMIT`` write during a configuration transfer, which
is held with ``apb_pready`` = 0 (see below). An access acts at the ``pclk`` edge
one cycle before it completes, which is the end of its setup phase when it has
no wait state. Reserved bits read 0 and ignore writes. A write to a RO register
or a read of a WO register is refused (see below the table).

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 17 50

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D53_4444
     - Block identifier
   * - 0x004
     - ``DOPPLER_BASE``
     - RW
     - 0x9555_5555
     - Phase step of hypothesis 0, per symbol, 2^32 = one turn (-4,000 Hz at
       9,600 symbols/s)
   * - 0x008
     - ``DOPPLER_DELTA``
     - RW
     - 0x06E1_B86E
     - Phase step between hypotheses (8,000/31 Hz), so hypothesis 31 is
       +4,000 Hz
   * - 0x00C
     - ``FORGET``
     - RW
     - 0x0000_00E0
     - [7:0] forgetting factor of the phase reference, alpha = value / 256
   * - 0x010
     - ``COMMIT``
     - WO
     - 
     - Writing 1 to bit 0 sends ``DOPPLER_BASE``, ``DOPPLER_DELTA`` and
       ``FORGET`` to the core as one set
   * - 0x014
     - ``STATUS``
     - RO
     - 0x0000_0000
     - Bit 0 ``IDLE``, bit 1 ``COMMIT_DONE``, bit 2 ``CORE_READY``, bit 3
       ``BIST_BUSY``, bit 4 ``BIST_DONE``, bit 5 ``BIST_FAIL``, bit 6
       ``ACCESS_ERROR``
   * - 0x018
     - ``BIST_CTRL``
     - WO
     - 
     - Writing 1 to bit 0 starts a BIST session
   * - 0x01C
     - ``BIST_RESULT``
     - RO
     - 0
     - [19:0] fail bit of each macro in the last session (see below)
   * - 0x020
     - ``DROPPED``
     - RO
     - 0
     - [15:0] malformed bursts dropped at the west port. The count
       saturates at 0xFFFF and holds there until a core reset. A word that
       counts two at 0xFFFE also gives 0xFFFF.
   * - 0x024
     - ``DISCARDED``
     - RO
     - 0
     - [15:0] bursts discarded by BIST starts, wrapping at 65,536 because
       you take the difference of two reads
   * - 0x028
     - ``ACCEPTED``
     - RO
     - 0
     - [15:0] complete bursts queued, wrapping at 65,536 because you take
       the difference of two reads
   * - 0x02C
     - ``SENT``
     - RO
     - 0
     - [15:0] results sent east, wrapping at 65,536 because you take the
       difference of two reads

Any other offset completes with ``apb_pslverr`` = 1, reads 0 and has no effect.
So do the core registers around a core reset (see Resets), and so does
every access that the Access column does not allow:

- a write to ``ID``, ``STATUS``, ``BIST_RESULT``, ``DROPPED``, ``DISCARDED``,
  ``ACCEPTED`` or ``SENT``, which changes no register;
- a read of ``COMMIT`` or ``BIST_CTRL``, which returns 0 and starts nothing.

Every such access also sets ``STATUS.ACCESS_ERROR``. ``apb_prdata`` is 0 in every cycle except the access phase of a read, and
``apb_pslverr`` is 0 except in the access phase of a failing transfer.

``STATUS`` bits:

- ``IDLE`` is 1 when no burst is open at the west port, the queue is empty,
  every instance is idle, the collector is idle and no BIST session runs.
- ``COMMIT_DONE`` is 0 from a ``COMMIT`` write until the core has applied that
  set, and 1 after it. Unless a reset or another ``COMMIT`` write comes in
  between, it reads 1 in every ``STATUS`` read whose setup phase ends 4 ``pclk``
  cycles or more after the ``COMMIT`` write completes. After a reset it follows
  the set that the reset sends to the core by itself (see Resets).
- ``CORE_READY`` is 1 when the core is out of reset and holds a set. It reads 0
  from the third ``pclk`` edge after ``rst_n`` falls until the core has applied
  the set that the reset sends.
- ``BIST_BUSY`` is 1 while a session runs.
- ``BIST_DONE`` is 0 from a ``BIST_CTRL`` start write until that session has
  ended, so a status read never shows the result of an older session as new.
  Otherwise it is 1 from the end of a session until the next session starts or
  a core reset, whatever ``bist_start`` does.
- ``BIST_FAIL`` is the OR of ``BIST_RESULT``.
- ``ACCESS_ERROR`` is 1 from the end of any access that completed with
  ``apb_pslverr`` = 1, whatever its cause, until a read of ``STATUS``, which
  returns it and clears it. It is an APB register, so ``presetn`` clears it,
  and a core reset (``rst_n``) leaves it as it is. A controller that polls
  ``STATUS`` clears the flag with every read, so check it in each value you
  read. A held ``COMMIT`` write that a core reset ends with ``apb_pslverr`` =
  1 sets the flag like any other refused access. An access that ``presetn``
  cuts short never completes and does not set it.

``STATUS`` bits 0 and 2 to 5, ``BIST_RESULT`` and the four counters are copies
of core registers. A change in the core is seen over APB within 16 ``pclk``
cycles. After ``presetn`` the copies read 0 until the first copy arrives, within
8 ``pclk`` cycles of the release.

``BIST_RESULT`` bit assignment:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Macro
   * - 7:0
     - Queue slot 0 to 7 (top)
   * - 8 + 3i
     - Instance i, sample buffer 0
   * - 9 + 3i
     - Instance i, sample buffer 1
   * - 10 + 3i
     - Instance i, survivor memory

Configuration
-------------

The configuration is written into ``DOPPLER_BASE``, ``DOPPLER_DELTA`` and
``FORGET``, which read back what was written, and takes effect only through a
``COMMIT`` write. The commit copies the three registers into the committed set,
which moves to the core in one handshake with held data, so the core never
sees half of one set and half of another. An instance copies the core's set
when the search of a burst starts, so the search and the rerun of a burst use
one set. A burst that starts its search before the core has applied a commit
uses the previous set. To know which set a result used, wait for ``IDLE``
before a commit, then wait for ``COMMIT_DONE``.

A ``COMMIT`` write while a configuration transfer is still out, that of the
previous commit or one that a reset sends, is held (``apb_pready`` = 0) until
no transfer is out, and then starts the next one with the registers' values at
that time. A held ``COMMIT`` write waits at most 14 ``pclk`` cycles. The
longest waits follow a core reset, after which the set can be sent twice (see
Resets). If the core enters reset while the write is held, the write
completes with ``apb_pslverr`` = 1 and sets ``ACCESS_ERROR``, unless it acts
at the first or second ``pclk`` edge after ``rst_n`` falls, where it is served
and its set goes to the core after the reset (see Resets). It commits
nothing, so after the reset the core receives the set whose transfer held the
write, not the values that the registers held when the write was refused.
Commit them again with a new ``COMMIT`` write.

Memory BIST
-----------

A session runs March C- with two data backgrounds (solid and checkerboard) on
all 20 macros at once and ends within 6,000 core cycles of its start. It is
started by a rise of the ``bist_start`` pin or by a ``BIST_CTRL`` write. A start
request during a session is ignored.

The pins follow a four-phase handshake. A rise of ``bist_start`` starts a
session whatever ``bist_done`` shows, unless a session runs. ``bist_done`` rises
at the end of the session and follows the start of the last session. After a
start from the pins it falls once ``bist_start`` falls. After a start over APB
it stays 1 until the next start. ``bist_fail`` is the OR of the 20 fail bits. It
is final at least two cycles before ``bist_done`` rises and holds until the next
session starts, so a controller that synchronizes both pins never reads a stale
fail with a new done. A ``bist_start`` that is already 1 when the core leaves
reset starts no session.

A session start is a mode change:

1. ``in_ready`` falls within 5 ``clk`` cycles of a ``bist_start`` rise and
   within 6 of the end of the ``BIST_CTRL`` write's setup phase. An open burst
   at the west port is dropped.
2. Dispatch stops. The collector grants no new result, and a result already
   granted is sent whole, so the east stream never carries part of a result.
3. Once the sample bus is empty and no grant is in flight, the instances are
   told to start. They discard any burst they hold, loading, searching or
   waiting to be sent.
4. The queued bursts are discarded. Each burst lost in steps 1 to 4 counts once
   in ``DISCARDED``: an open burst at the west port, a burst cut off in
   dispatch, bursts held in the instances with no granted result, and queued
   bursts.
5. Each macro's BIST enable rises only after its functional enables have been
   0 for a cycle, and falls with a cycle of both enables 0 on each side.

After the session the block is idle with an empty queue and free instance
buffers, and ``in_ready`` rises again in the cycle after ``bist_done`` rises.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asserted asynchronously and released through a two-flop synchronizer in their
own domain. Each instance synchronizes ``rst_n`` itself. In ``test_mode`` the
synchronizers pass the reset port through. Each domain sees the other's reset
through a flag that the other domain's reset clears and its first clock edge
after the release sets, sampled by two flops of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles and 1 ``pclk`` cycle, with both clocks running
     - The queue, the instances, the collector, the BIST sequencers and the
       counters return to reset, and every burst and result in the core is
       lost without counting. ``in_ready`` stays 0 until the APB domain has
       sent the committed set again and the core has applied it. APB registers
       keep their values. In every access that acts after the second ``pclk``
       edge after ``rst_n`` falls and no later than the second ``pclk`` edge
       after the core leaves reset (its third ``clk`` edge after ``rst_n``
       rises), reads of ``STATUS`` return ``CORE_READY`` = 0, and reads of
       ``BIST_RESULT`` and the counters and writes of ``COMMIT`` and
       ``BIST_CTRL``, held ``COMMIT`` writes among them, complete with
       ``apb_pslverr`` = 1. An access that acts at the first or second edge
       after the fall is served. A ``COMMIT``'s set then goes to the core
       after the reset, and a ``BIST_CTRL`` start is lost with the reset
       unless the write acts after the core has left it. A configuration
       transfer in flight when ``rst_n`` falls is not lost. The core takes
       its set after the release, through that transfer or the one that the
       reset sends.
   * - ``presetn`` alone
     - 2 ``pclk`` cycles
     - The APB registers return to their reset values, and ``apb_pready`` is
       0 while ``presetn`` is 0. The committed set keeps its value until the
       first ``pclk`` edge after the APB domain leaves reset (the third after
       ``presetn`` rises), where the reset-value set is loaded and its
       transfer starts. A configuration transfer in flight when ``presetn``
       falls either completes, the core taking the whole set, or is
       abandoned. The core keeps running on its set until the reset-value set
       arrives, which bursts use from their next search on. ``presetn`` starts
       no BIST session, and a session in the core runs to its end.
   * - Both
     - Both lengths
     - Everything returns to reset. In whichever order the two are asserted
       and released, ``ACCESS_ERROR`` no longer shows an error from before
       them. After both are released, the core applies the reset-value set
       before ``in_ready`` rises.

The ``pclk`` cycle in the length of ``rst_n`` lets the APB side see the core's
flag at 0, which stays so until the core's third ``clk`` edge after the release.
The APB side must see it to send the committed set again, and without it
``in_ready`` can stay 0 after the reset.

No port accepts a transfer while the logic behind it is in reset: ``in_ready``
is 0 and ``apb_pready`` is 0 in their own domain's reset, and core-domain
registers answer with ``apb_pslverr`` as above. The first access after a reset
ends is served normally, except that an access which starts less than four
``pclk`` cycles after ``presetn`` rises can wait up to three cycles while the
slave leaves its reset, and a ``COMMIT`` write is held while a transfer that
the reset sends is out.

``presetn`` ends an access at once. An access whose setup or access phase it
cuts never completes, so its ``apb_pslverr`` is lost and it does not set
``ACCESS_ERROR``, which the reset clears in any case. A write that ``presetn``
cuts after it has acted may take effect. A cut ``BIST_CTRL`` write may start a
session, and a cut ``COMMIT`` may send its set to the core, which uses it until
the reset-value set arrives.

After either reset the APB domain sends the committed set to the core without a
``COMMIT`` write. After ``presetn`` this is the reset-value set. ``COMMIT_DONE``
reads 1 once the core has applied it, in every ``STATUS`` read whose setup phase
ends 8 ``pclk`` cycles or more after the reset is released (the later one, if
both were asserted). After ``presetn`` the transfer takes at most seven of these
cycles: two in the reset synchronizer, one to load the set and start the
transfer, less than one for the core's three ``clk`` cycles, two in the
acknowledge synchronizer and one to set the bit. After ``rst_n`` the APB side
does not wait for the release. It starts the transfer once it sees the core in
reset and no other transfer is out, and the core takes the set after its
release. When that transfer has ended, the APB side sends the same set once
more, which it always does after ``rst_n`` alone and can do after both resets.
Before the core has applied the set, ``COMMIT_DONE`` reads 0 if ``presetn`` was
asserted. After ``rst_n`` alone it keeps the value it had when the reset began,
so it can read 1 while the core is in reset and holds no set. Use ``CORE_READY``
to see that the core has a set. A ``COMMIT`` write after the release starts a
transfer of its own, and ``COMMIT_DONE`` then follows that write.

Detector instance ports
-----------------------

``msdd_detector`` is hardened and placed four times. Every data port is
registered inside the instance.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and raw reset, synchronized inside
   * - ``smp_valid``, ``smp_first``, ``smp_last``
     - in
     - 1
     - Sample word strobe, word 0, word 255
   * - ``smp_data``
     - in
     - 32
     - Sample
   * - ``smp_desc``
     - in
     - 16
     - Descriptor, with ``smp_first``
   * - ``smp_free``
     - out
     - 1
     - The instance can take a whole burst now
   * - ``res_req``
     - out
     - 1
     - A result is ready, held until granted
   * - ``res_grant``
     - in
     - 1
     - One-cycle grant
   * - ``res_valid``, ``res_first``
     - out
     - 1
     - Result word strobe, header word
   * - ``res_data``
     - out
     - 32
     - Result word
   * - ``cfg_doppler_base``, ``cfg_doppler_delta``
     - in
     - 32
     - Committed set, static levels in the core domain
   * - ``cfg_forget``
     - in
     - 8
     - Committed forgetting factor
   * - ``bist_start``
     - in
     - 1
     - Four-phase BIST request
   * - ``bist_done``
     - out
     - 1
     - Session finished, held while ``bist_start`` is 1
   * - ``bist_fail``
     - out
     - 3
     - Buffer 0, buffer 1, survivor memory
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs

A burst arrives as 256 words with ``smp_valid`` = 1, normally back to back.
The sender starts a burst only while ``smp_free`` is 1, and the instance lowers
``smp_free`` within 2 cycles of ``smp_first`` when that burst takes its last
free buffer. When a result is ready the instance raises ``res_req``. Between 1
and 4 cycles after ``res_grant`` it sends the nine words of the east stream in
nine consecutive cycles. On a rise of ``bist_start`` it drops any burst and any
ungranted result, lowers ``res_req`` and ``smp_free``, and runs its own session
on its three macros. After ``bist_start`` falls it is idle with both buffers
free.
