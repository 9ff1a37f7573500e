IR drop on the chip's supply feed
=================================

Decided: the top is fed at the west and east ends of every TopMetal2 stripe,
where the chip's core ring joins it, and both modes stay within 1.5% on that
feed without a change to the grid.

Cause
-----

Until ``e6f437f`` the sign-off command fed the top over the whole length of
every TopMetal2 stripe, its default for a level's supply pins. TopMetal2 is
the kit's top layer and no package reaches it along a whole stripe, so the
0.08% that this gave was a lower bound. A wire-bonded chip feeds a block of
this size from its core ring, and the top's stripes run west to east, so the
ring's west and east segments meet every stripe end.

Fix
---

``flow/power_sources.py`` reads the TopMetal2 stripes of ``VDD`` and ``VSS``
from the routed top's DEF and writes a feed point at both ends of each, half a
stripe width inside it, into ``signoff/msdd_top.sources.toml``, which
``signoff/msdd_top.toml`` includes as ``[power] sources``: 84 points on the 42
``VDD`` stripes and 86 on the 43 ``VSS`` stripes. ``make check-power-sources``
fails when the committed file no longer matches the routed top, and its
self-test drops one stripe from a copy of the DEF. The grid is unchanged:
TopMetal2 stripes 5.0 um wide at a 40 um pitch per net, TopMetal1 straps
3.28 um wide at 60.48 um.

Results
-------

Static drop at the typical corner, worst point of each net read from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``. The functional figures come
from the whole sign-off runs, the BIST figures from ``make check-ir-bist``
(every instance at its own BIST-mode power, 21.9 mW). The release run's
layout is the same as that of ``f407f4f``; its functional power is 0.3 mW
lower because the bench's descriptor sequence changed the workload's
activity (``release_1_0``).

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 34

   * - Run
     - Feed
     - Power (mW)
     - Drop
     - Worst point
   * - ``func``, layout of ``39b350e``
     - every stripe, whole length
     - 202.4
     - 0.079% (0.95 mV)
     - ``u_det0/VSS``, x 927.1, y 835.5 um
   * - BIST, layout of ``39b350e``
     - every stripe, whole length
     - 143.4
     - 0.077% (0.93 mV)
     - ``VDD`` of a filler, x 78.7, y 1028.2 um
   * - ``func``, layout of ``f407f4f``
     - stripe ends
     - 207.1
     - 0.648% (7.77 mV)
     - ``u_det1/VSS``, x 1631.8, y 835.5 um
   * - BIST, layout of ``f407f4f``
     - stripe ends
     - 144.0
     - 0.326% (3.91 mV)
     - ``u_det1/VSS``, x 1631.8, y 835.5 um
   * - ``func``, release run at ``1da6201``
     - stripe ends
     - 206.8
     - 0.647% (7.76 mV)
     - ``u_det1/VSS``, x 1631.8, y 835.5 um
   * - BIST, release run at ``1da6201``
     - stripe ends
     - 144.0
     - 0.326% (3.91 mV)
     - ``u_det1/VSS``, x 1631.8, y 835.5 um

On the stripe-end feed the worst point moves to the middle of the die, on the
second instance from the west, as far from both ring segments as a point can
be (x = 1,632 of 3,472 um). The drop is 43% of the limit in ``func``, so the
grid keeps its stripe width and pitch, and no TopMetal2 line is wider than
5 um, which ``make check-tm2-spacing`` confirms on the merged GDS (no wide
line, closest long-run pair 15 um apart).

The sign-off run notes the feed as "VDD at the 84 points of power.sources;
VSS at the 86 points of power.sources". The detector is fed over its own
TopMetal1 pins in its own run (0.070% in ``func``, 0.081% in BIST). Its drop
comes on top of the top's, since the top's figure ends at the instance's
pins, which gives at most 0.72% in ``func``. Current density was not judged.
