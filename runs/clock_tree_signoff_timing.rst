Clock trees and the first routed timing
=======================================

The detector's tree was built twice on the same placement. With a skew bound
of 0.15 ns the builder balanced the SRAM clock pins with the registers, and
hold repair then inserted 585 buffers, most of them on SRAM inputs. Without a bound
it clocked the SRAMs about 0.65 ns ahead of their capture registers at the
slow corner and 0.27 ns at the fast one, and hold repair needed 255 buffers.
An early SRAM clock gives the read path that much more time and takes it from
the write path, which has several ns to spare, so the flow builds the tree
without a bound. The tree builder's lines are in ``tools/log_excerpts.rst``. The register skew stays under 65 ps.

The first sign-off timing run could not read the detector's DEF, because the
flow had used the kit's technology LEF, whose via rules are named differently
from those of the platform's LEF that sign-off reads::

  error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow now uses the platform's LEF views. The next run failed only the
electrical check::

  fail port_buffers: 76 ports meet logic with no buffer or pad between: bist_fail[0], cfg_doppler_base[0], ...

Placement now buffers every port, and setup repair no longer takes buffers
out, after it had removed the one on ``in_last`` at the top. A further fault
showed only in ``make ci``: the Makefile took ``SDC_FILE`` from the
environment, so the top was built with the detector's constraints and its
route check saw 1.3 ns of negative setup slack. Each level now sets its own.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Sign-off timing, ``func``
     - detector setup
     - detector hold
     - top setup
     - top hold
   * - slow corner
     - +0.309 ns
     - +0.244 ns
     - +0.624 ns
     - +0.225 ns
   * - typical corner
     - +2.064 ns
     - +0.141 ns
     - +1.758 ns
     - +0.128 ns
   * - fast corner
     - +2.348 ns
     - +0.078 ns
     - +2.385 ns
     - +0.068 ns

These come from ``signoff run --only timing`` on the routed layouts of commit
``b6f330f``, with the top timed through the detector's own timing views.
Every timing check passed at both levels, including port skew (at most
0.131 ns against 0.5 ns at the top) and clock slew (56 ps against 150 ps). The
top's setup and hold are limited by the west samples into the queue wrappers
and by the queue SRAM inputs. Flat timing across both levels, the other sign-off
groups and the DRC and LVS decks were not run here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock ``clk`` at the slow corner (flow's own report, same build)
     - ``msdd_detector``
     - ``msdd_top``
   * - register latency
     - 1.098 to 1.162 ns
     - 1.668 to 1.873 ns
   * - register skew
     - 0.064 ns
     - 0.205 ns
   * - instance registers through their ``clk`` pin
     - (none)
     - 1.682 to 1.860 ns
   * - both levels together
     - (none)
     - 1.668 to 1.873 ns, 0.205 ns
   * - SRAM clock ahead of its capture registers
     - 0.55 to 0.64 ns
     - 0.58 to 0.64 ns

At the fast corner the top's registers lie between 0.717 and 0.837 ns and the
instances' between 0.744 and 0.873 ns, 0.156 ns apart over both levels. The
instance figures add the detector's own register latency to the arrival at
each ``clk`` pin, so they rest on the detector's routed clock report.
