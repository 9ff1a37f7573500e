ECO trial on the top's west inputs
==================================

Decided: not adopted. The flow's ECO stage is unchanged.

Cause looked at
---------------

The top's worst setup paths in sign-off are the west inputs into the queue's
write registers: ``in_data[19]`` has +0.020 ns at the slow corner (whole run
at ``c9f8f3f``). Of its 2.7 ns inside the top, 0.8 ns are two delay cells
(``hold6550``, ``hold6551``) that the hold repair on the global-route estimate
put between the port and its input buffer; on the sign-off extraction the
same path has +0.50 ns of hold at the fast corner. The delay cells first
appear in ``7_groute.odb`` (none of the 30 such cells on the west inputs is
in ``6_cts.odb``).

Trial
-----

A scripted step in the ECO stage took the 30 delay cells off the 51 west
input ports on the routed top (``8_route.odb``), repaired setup and hold on
the extracted wires, routed every signal net again on the new guides and
extracted. It ran in a scratch folder; the flow's own database was not
touched. The flow's figures, at nominal extraction with both corners loaded:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Hold cells added
   * - Routed top, before
     - +0.115
     - +0.159
     - +0.075
     - -
   * - Cells off, hold margin 0.1 ns
     - +0.066
     - +0.349
     - +0.122
     - 412
   * - Cells off, hold margin 0.05 ns, setup margin 0.2 ns
     - +0.073
     - +0.247
     - +0.082
     - 57

Both rounds routed clean and passed the router's antenna check. The hold
repair padded endpoints whose hold was within its margin, among them the
queue's write registers from the same ports, and the worst setup slack fell
in both rounds. The setup repair found no endpoint to work on. Sign-off reads
the top 0.095 ns worse in setup than the flow, so neither round would
improve on +0.020 ns. The top's west-input setup margin therefore stays thin,
and is listed as open in the README.

What was done instead
---------------------

The flow's setup repair at the clock tree and global route ran with a margin
of 0.05 ns, below the 0.095 ns by which sign-off read the routed top worse
than the flow's own extraction. With a margin of 0.2 ns (``39b350e``) the
flow's routed top reads +0.325 ns setup and +0.089 ns hold, and the sign-off
command's slack check +0.244 ns setup and +0.078 ns hold; the whole run is in
``runs/signoff_top_margin.rst``.
