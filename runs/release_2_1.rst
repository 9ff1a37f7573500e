Release 2.1
===========

Release 2.1 lowers release 2.0's power with the same function cycle for cycle,
on release 2.0's outlines, pins and supply feed list. The measurements, the
plan and what each lever gave are in ``runs/power_recovery.rst``; this record
holds the runs that built and signed it off.

Sources
-------

Release 2.0's levels first moved to a generated copy of their sources
(``e25d713`` to ``aba418c``): ``build/release_2_0/src`` is the tracked tree with
``eco/release_2_1.patch`` taken out, held to ``eco/release_2_0.sha256`` (46
files of ``rtl``, ``tb``, ``model`` and ``design.json`` at ``588e407``, written
by ``flow/release_2_0_sums.sh``), and release 1.0's copy is now made from it.
With a throw-away RTL change in place, the synthesized netlists of
``msdd_detector_r2_base``, ``msdd_top_r2_base`` and ``msdd_detector`` stayed
byte for byte, and the copies of releases 1.0 to 1.3.1 equalled those built
from ``c346fd7``. ``make release-2.0-check-selftest`` fails on a copy with one
RTL line added and on one with an extra bench file.

The RTL freeze is ``d95941b``: the SRAM wrappers' launch registers, the best
unit's candidate and the sample bus stage (``runs/power_recovery.rst``), with
``eco/release_2_1.patch`` written from it. ``make check-unit-equiv`` proves
each changed unit against release 2.0's by k-induction in about 4 s: both
SRAM wrappers (every output every cycle, the macro's address and data pins
under their enables), ``msdd_best`` (every output, from equal start values),
and ``msdd_bus_stage`` at each ``INDEX`` (every output, the sample word only
while a lane it serves is valid, the one gap). Its self-test fails on a
wrapper whose address loads on ``!req``, a best unit whose candidate loads on
``!total_valid`` and a bus stage that holds its lane's valid.

Synthesis
---------

Synthesis infers the gates with the kit's gate cell over the registers that
each ``_r21_base`` level names (``CLOCK_GATING``). On the functional
constraints it built none: its note read "no enable can be taken". Trials on
copies of the constraints showed the cause. The reset's ``set_false_path
-hold`` and ``set_max_delay`` from ``rst_n`` cover every path through the
registers' clear pins, which reach nearly every enable, and an enable on an
excepted or untimed path keeps its multiplexer. With the reset timed as a
plain input and its exceptions left out, the detector got 99 gates for 783
bits (``constraints/synthesis``). Synthesis times no hold, and the layout and
sign-off read the functional constraints with the exceptions. The detector's
synthesized area fell from 500,467 to 493,407 um2 (the enables' multiplexers),
the top's rose from 537,302 to 538,601 um2 (124 gates of 30.8 um2).

Layout
------

Release 2.0's settings held on the first run of each level, with no change:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level
     - Global route overflow
     - Router violations
     - Setup, flow (0.1.3 / 0.1.4)
     - Hold, flow
     - Utilization
   * - ``msdd_detector_r21_base``
     - 2 (release 2.0: 0)
     - 0
     - +0.528 / +0.256 ns (+0.344 / +0.117)
     - +0.082 ns
     - 60.3% with spares
   * - ``msdd_top_r21_base``
     - 0
     - 0
     - +0.819 ns (+0.366)
     - +0.126 ns
     - 76% of the core

The detector's two overflowed global-route edges lay at the core's west edge
beside the BIST write data, and detailed routing cleared them. The inferred
gates left the tree shorter: the mean clock latency at the detector's
registers fell from 1.284 to 1.186 ns at the slow corner, with the skew from
0.114 to 0.142 ns. The scan stage joined the test pins of all 99 and 124
gates to ``scan_en`` (``flow/scan_gates.tcl``).

Whole runs in the working build
-------------------------------

- ``signoff run signoff/msdd_detector_r21.toml -j 8`` at ``bb01664``: 30
  passed, FAIL on ``record`` alone (no ``runs/signoff.csv`` row yet), 1,806 s.
  Setup +0.378 ns, hold +0.078 ns, power 40.17 mW (goal at most 41.2), IR
  0.062%, mutants 26 of 30 (86.7%) and 17 of 20 (85.0%), survivors 4, 18 and
  21 and 93, 103 and 107 in control, release 2.0's and release 1.3.1's
  (``runs/mutants_release.rst``).
- ``signoff run signoff/msdd_top_r21.toml -j 12`` at ``ba2d81c``'s sources:
  FAIL on ``levels`` (the detector's run above) and ``record`` alone. Setup
  +0.516 ns, hold +0.129 ns, power 173.16 mW (goal at most 182.5), IR 0.548%,
  mutants 25 of 30 (83.3%) and 18 of 20 (90.0%), the draw of release 1.3.1's
  top with survivors 3, 10, 13, 23 (caught by the extra bench's engine clock
  check) and 28; every proof command line runs ``prlimit --cpu=20`` (51) or
  ``--cpu=21`` (7), so the ``tool:`` row stands as
  ``release:msdd_top_r21:mutants``. No survivor is in a register enable or
  gate of release 2.1; the one mutant drawn in a gated launch register, the
  survivor memory's ``addr_pin[5]`` stuck at 1 (number 11), was caught.
- ``make check-flat-timing`` and ``check-flat-timing-kit`` on those runs'
  extraction: 0.1.3 setup +0.289 ns, hold +0.078 ns; 0.1.4 setup +0.199 ns,
  hold +0.020 ns (``scan_in[32]`` into ``u_det2``'s engine), every mode.
- ``make check-ir-bist``: detector 16.97 mW, 0.079%; top 119.84 mW, 0.254%.
- ``make check-scan-shift``, ``check-bist-netlist``, ``check-xprop``: PASS.
- ``make power`` at ``RELEASE=2.0`` and ``2.1``, and ``make
  check-power-idle``: detector 4.402 mW against 10.119 mW (43.5%), top
  29.884 mW against 60.465 mW (49.4%), PASS.
