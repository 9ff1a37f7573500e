One standard-cell Liberty, and timing on the kit's newer revision
=================================================================

Decided: synthesis, the flow, the detector's timing views and flat timing read
the platform's standard-cell Liberty, revision 0.1.3, which sign-off reads
(``2fecbc6``). The layouts are closed on the kit's revision 0.1.4 as well:
``make check-flat-timing-kit`` passes in every mode at the slow and fast
corners.

Cause
-----

Until ``2fecbc6`` the flow and the detector's views read the kit's copy
(0.1.4) and sign-off the platform's (0.1.3), so the hand-off timing model was
not the one signed off. With 0.1.4, flat timing on the sign-off outputs of
``39edc21`` missed hold by 0.029 ns on ``scan_out[52]`` at the fast corner,
and by 0.014, 0.014 and 0.007 ns on ``scan_out[51]``, ``bist_done`` and
``bist_fail``.

The path of ``scan_out[52]`` in the flow's own view of that layout:

.. code-block:: text

   clkbuf_leaf_48_clk/X                                0.722
   u_cdc.u_bist_sync.q$_DFF_PP0_/CLK                   0.723   launch, last flop of chain 52
   u_cdc.u_bist_sync.q$_DFF_PP0_/Q      0.174          0.897
   hold6482/X (sg13g2_buf_1)            0.053          0.950
   output4398/X (sg13g2_buf_1)          0.049          0.999
   clkbuf_leaf_64_clk/X                                0.857   budget register u_cdc.cfg_doppler_base[11]
   clock uncertainty                    0.050
   clock reconvergence pessimism       -0.105
   slack (MET)                                         0.197

The launch flop and the register that the output budget counts from hang on
the same branch of the tree down to ``clkbuf_8_1_0_clk``. The flow therefore
took 0.105 ns of reconvergence credit, and read 0.197 ns of hold where flat
timing, whose budget register (``g_stage[3].u_stage.smp_data_east[10]``)
shares only 0.039 ns of the tree, read +0.035 ns on 0.1.3 and -0.029 ns on
0.1.4. The launch flop sits on an early leaf, and two small buffers (0.10 ns)
lie between it and the pin, so nothing else covered the difference. A chip's
capture register shares none of the block's tree.

Fix
---

- One Liberty (``2fecbc6``): the platform's copy, named in the Makefile as
  ``STD_LIB_DIR``. Flat timing defaults to it, and
  ``make check-flat-timing-kit`` repeats flat timing on the kit's copy in its
  own folder. Both are steps of ``make signoff`` and fail on negative slack.
- Output ports (``6ac748b``): the top's flow repairs hold at every output
  port to a budget 0.15 ns tighter than sign-off's (``PORT_HOLD_MARGIN``,
  set in ``flow/msdd_top/config.mk`` and read by ``ports.sdc`` only in the
  flow), which covers the 0.066 ns of credit and the 0.064 ns by which 0.1.4
  reads the path faster. Sign-off and flat timing keep the 0 ns budget.
- Hold on extracted wires (``46a6cdb``): the ECO stage now repairs hold
  whenever a corner is inside the 0.1 ns margin, not only on a miss.
- Detector setup (``2a6cac0``): with the flow on 0.1.3, flat timing on 0.1.4
  missed setup by 0.076 ns in the derotator
  (``u_buffer.sample_re[2]`` to ``g_engine[0].u_nco.out_im[9]``), which 0.1.4
  reads up to 0.28 ns slower. The detector's setup margin is raised from 0.05
  to 0.4 ns.

Results
-------

Flat timing of the top with four detector instances, worst over ``func``,
``bist`` and ``shift``, on the sign-off outputs (layouts of ``f407f4f``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Run
     - Setup, slow
     - Hold, fast
     - ``scan_out[52]`` hold, fast
   * - Liberty 0.1.3, layout of ``39b350e``
     - +0.244
     - +0.035
     - +0.035
   * - Liberty 0.1.4, layout of ``39b350e``
     - +0.086
     - -0.029
     - -0.029
   * - Liberty 0.1.3, layout of ``f407f4f``
     - +0.470
     - +0.100
     - +0.335
   * - Liberty 0.1.4, layout of ``f407f4f``
     - +0.219
     - +0.074
     - +0.319

The worst hold is now through the detectors' ``smp_*`` pins, not at a port.
The worst output port hold is +0.252 ns on ``apb_prdata[0]`` with 0.1.4. The
last flop of chain 52 is now ``u_ingest.accepted[10]``, since the chains were
stitched again on the new placement.
