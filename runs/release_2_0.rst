Release 2.0
===========

Release 2.0 is a derivative at a new RTL freeze: the three released patches
of ``eco/`` folded into the sources, and a new outline that sizes the
detector for the specification's 62% as routed (``doc/floorplan.rst``,
section Release 2.0's outline). This record grows with the release.

The fold
--------

The sources (``rtl/``, ``tb/``, ``model/``, ``design.json`` and
``doc/interface.rst``, with the register model in ``model/msdd_model.py``)
take release 1.3.1's content: release 1.0's with the patches of ``eco/``
applied in release order (dropped saturation, access error, bench reach).
The fold was made with ``patch -p1 --forward`` of the three patches on the
tree of ``674abae``, each applying without offset or fuzz, and changes
nothing else.

It is shown against release 1.0's commit ``1da6201`` with the three patches
applied in release order, not against a copy of the folded tree::

   rm -rf /tmp/r10 && mkdir -p /tmp/r10
   git archive 1da6201 rtl tb model design.json doc/interface.rst | tar -x -C /tmp/r10
   for p in eco/dropped_saturation.patch eco/access_error.patch eco/bench_reach.patch; do
     patch -p1 --forward --no-backup-if-mismatch -s -d /tmp/r10 < $p
   done
   for d in rtl tb model design.json; do diff -r /tmp/r10/$d $d; echo "$d exit $?"; done
   diff /tmp/r10/doc/interface.rst doc/interface.rst

Result on the folded tree: ``rtl``, ``tb``, ``model`` and ``design.json``
print nothing and exit 0. ``doc/interface.rst`` differs in one line, line 6,
which commit ``fedd01a`` changed after release 1.0 and before the fold (the
chapter cites the constraints chapter by its document link); the patches
leave that line alone::

   6c6
   < alone. Timing budgets are in the constraints chapter of the specification.
   ---
   > alone. Timing budgets are in the chapter :doc:`constraints`.

Release 1.0's copy of the sources
---------------------------------

Release 1.0's sources are now a generated copy, ``build/release_1_0/src``
(``flow/eco_source.mk``): the tracked files of ``rtl``, ``tb``, ``model``,
``doc``, ``tests`` and ``design.json`` with the three patches taken out,
newest first, held to release 1.0's sums. ``eco/release_1_0.sha256`` holds
the SHA-256 sums of the 45 files of ``rtl/``, ``tb/``, ``model/`` and
``design.json`` at ``1da6201``, and says that ``flow/release_1_0_sums.sh``
wrote it from that commit. ``flow/release_1_0_check.sh`` holds the copy to
them: every sum must match, and the copy may hold no other file there.
``make release-1.0-check-selftest`` sees it fail on a copy with one RTL line
added and on a copy with a bench file that release 1.0 lacks; CI runs it.

Every later release's copy is release 1.0's copy with that release's patches
applied in release order, so ``build/eco``, ``build/eco_1_3`` and
``build/eco_1_3_1`` are what they were before the fold. Every level of
releases 1.0 to 1.4 reads its release's copy:

- synthesis and the equivalence check of every level (``RTL_DIR`` in the
  ``Makefile``), release 1.0's top and detector included;
- release 1.0's top configuration (``signoff/msdd_top.toml``) reads
  ``build/release_1_0/design.json`` and its extra bench from the copy;
- the detector levels of releases 1.0 to 1.4 read
  ``build/release_1_0/msdd_detector.json``, written from
  ``designs/msdd_detector.json`` with its paths moved into the copy, and the
  release 1.0 bench of ``signoff/msdd_detector.release_1_0_bench.toml``;
- the ECO copies of releases 1.1 to 1.4 start from release 1.0's copy.

The copy of the tree before the fold equals release 1.0's copy: ``git
archive 674abae rtl tb model doc tests design.json`` against
``build/release_1_0/src`` with ``diff -r`` printed nothing.

Release 1.4's layouts on the fold's state
-----------------------------------------

Every level of release 1.4 rebuilt at 4 threads in the working build (``make
RELEASE=1.4 LEVEL=... all`` in build order, then ``make RELEASE=1.4
release-source``). Synthesis ran again for every level, since its inputs
now name the copies; the netlists came out the same, so no later stage ran
again. MD5 of the results:

=====================================  ================================
File                                   MD5
=====================================  ================================
``msdd_detector_lean/final.def``       ``baa1ec188aaa0ccac78b78105106573d``
``msdd_top_metal_eco/final.def``       ``6ac1b612781f2047dad3a1f757dc399d``
``msdd_top_metal_eco/final.v``         ``7fb7094b41894d3bc9722098fdf9df9e``
``msdd_detector_spares/final.def``     ``539ca6b4cc4eb21f06b40f0b8795ef52``
``msdd_detector_spares/final.v``       ``1fb8d71d88d6ff54d15d1b726b5e04e0``
=====================================  ================================

These are release 1.4's, byte for byte.
