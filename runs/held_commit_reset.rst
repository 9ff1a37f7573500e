Interface document: a held COMMIT that meets a core reset
=========================================================

Decided: a held ``COMMIT`` write whose hold ends at the first or second
``pclk`` edge after ``rst_n`` falls is served, as the Resets table of the
interface document says, and the Configuration section now says so too. The
RTL, the testbench and the layouts are unchanged. The figures come from a
simulator run of a probe bench on the RTL at ``cc704d4``, described below.

Cause
-----

The Resets table gave the refusal window of a core reset as the accesses that
act after the second ``pclk`` edge after ``rst_n`` falls, held ``COMMIT``
writes among them, and served an access that acts at the first or second edge.
The Configuration section said that a ``COMMIT`` write held while the core
enters reset always completes with ``apb_pslverr`` = 1. The two disagree for a
held write whose hold ends, through the acknowledge of the transfer ahead of
it, at the first or second edge after the fall. The APB domain sees the core's
reset through two ``pclk`` flops, so it cannot refuse such a write sooner.

Run
---

The probe bench drove the top RTL with the detector stub of the top unit
bench, at ``clk`` 6.51 ns and ``pclk`` 6.6, 20, 27 and 100 ns. Each case
commits a set (write A), then writes ``COMMIT`` again at once (write B), once
with the same registers and once with ``FORGET`` rewritten between A and B. It
drops ``rst_n`` for one ``pclk`` period at an offset from the edge that
samples B's first wait cycle, stepped by a tenth of the period over 8 periods
(160 cases at each period), and records the edge at which B acts, counted from
the fall, its ``apb_pslverr``, ``ACCESS_ERROR`` in the next ``STATUS`` read,
and the core's ``FORGET`` once ``in_ready`` is back. Lines from the 27 ns run:

.. code-block:: text

   probe: held_reset: offset  51.8 ns rewrite 0: acts at edge 3 after the fall, 5 waits, pslverr 1, ACCESS_ERROR 1, core forget 11 (B's 11), COMMIT_DONE 1
   probe: held_reset: offset  54.5 ns rewrite 0: acts at edge 2 after the fall, 5 waits, pslverr 0, ACCESS_ERROR 0, core forget 11 (B's 11), COMMIT_DONE 1
   probe: held_reset: offset  24.8 ns rewrite 1: acts at edge 2 after the fall, 3 waits, pslverr 0, ACCESS_ERROR 0, core forget 5a (B's 5a), COMMIT_DONE 1
   probe: held_reset: offset  27.5 ns rewrite 1: acts at edge 1 after the fall, 3 waits, pslverr 0, ACCESS_ERROR 0, core forget 5a (B's 5a), COMMIT_DONE 1
   probe: done, 0 errors

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Edge at which B acts, after the fall
     - ``pclk`` 6.6 ns
     - ``pclk`` 20 ns
     - ``pclk`` 27 ns
     - ``pclk`` 100 ns
   * - First or second: served, no error
     - 41
     - 40
     - 40
     - 40
   * - Third: ``apb_pslverr`` = 1 and ``ACCESS_ERROR`` = 1
     - 99
     - 20
     - 20
     - 20
   * - Before the fall (edge 0 or earlier): served
     - 20
     - 100
     - 100
     - 100

Every served B with ``FORGET`` rewritten left the core on B's value after the
reset, and the ``COMMIT_DONE`` bit was 1 after it in every case. No case acted later than the third
edge. The probe checks failed no case.

Fix
---

The Configuration section of the interface document keeps the refusal and
adds the exception, with a pointer to Resets. The fix column of finding S4 in
the design review document names the same exception.
``eco/release_2_2.patch`` was written again by its generator, so that release
2.1's copy of the sources still takes the change out, and the copies of
releases 2.1, 2.0 and 1.0 were rebuilt and matched their sums.

Not run
-------

The probe bench is not part of the repository, and no run of the locked
testbench has a hold that ends at the first or second edge after the fall.
The locked bench, the sign-off and the layouts were not run again, because no
file that they read changed apart from the interface document.
