ECO trial on the top's west inputs
==================================

Decided: the trial was not adopted. The cause of its setup loss is given
below. The ECO stage now brings hold back to its margin on the extracted wires
(``46a6cdb``), and the few delay cells that the re-laid top keeps on the west
inputs stay.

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

Cause of the trial's setup loss
-------------------------------

The trial's database was read again at the slow corner on its own extraction.
Its worst setup paths are all ``in_data[21]`` into the write registers of the
eight queue slots (``u_queue.g_slot[*].u_sram.din_pin[21]``). The port's input
buffer drives one trunk net that fans out to the eight slots along the queue
column, and the hold repair of the trial put its delay on that trunk: it sized
the trunk's repeater ``rebuffer1469`` up to a ``sg13g2_dlygate4sd3_1`` and
added ``hold6508`` (``sg13g2_dlygate4sd1_1``) behind it. Delay cells are weak
drivers, and on the trunk's 0.12 pF they take 1.29 and 0.98 ns.

.. code-block:: text

   in_data[21] (in)                              4.802
   input4205/X (sg13g2_buf_1)           0.359    5.161
   rebuffer1469/X (sg13g2_dlygate4sd3_1) 1.291   6.452
   hold6508/X (sg13g2_dlygate4sd1_1)    0.984    7.436
   u_queue.g_slot[1].u_sram.din_pin[21]$_DFF_P_/D  7.453
   slack (MET)                                   0.073

The cells that the trial took off sat between the port and its input buffer,
where they drive one buffer input and cost each path their own delay once. Put
back behind the fan-out, the same hold margin cost every slot's path the
delay of a weak cell on a long net, so setup fell although the repair found
no setup endpoint to work on. Removing port-side delay cells therefore only
pays where the hold that they buy is not needed again behind the fan-out.

The re-laid top
---------------

With the flow on the Liberty that sign-off reads (revision 0.1.3, ``2fecbc6``),
the global-route repair no longer pads the west inputs: the routed top of
``f407f4f`` has 4 delay cells on the 51 west input ports (four
``sg13g2_buf_1``, against 30 delay cells before), and the ECO stage brings
hold to its 0.1 ns margin on the extracted wires. The flow's figures on the
west inputs (nominal extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Delay cells on the west inputs
     - Setup, slow
     - Hold, fast
   * - ``39b350e``, Liberty 0.1.4 in the flow
     - 30
     - +0.325 (worst of the top)
     - +0.089 (worst of the top)
   * - ``f407f4f``, Liberty 0.1.3, ECO hold repair to margin
     - 4
     - +0.830
     - +0.147

The four cells stay: each delays one port's path by one small buffer, the west
inputs keep +0.83 ns of setup, and their hold is above the margin with them.
