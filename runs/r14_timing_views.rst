.. ============================================================================
.. r14_timing_views.rst : early timing views and the top's views from flat
.. ============================================================================

=============================================
R14 Timing views against flat timing
=============================================

Release 1.0's Liberty views failed the timing-model check at both levels.
This record finds the two causes, changes how the views are written, and
gives the check's figures on the new views. The databases are those of
release 1.0: ``rsc_part`` from R10P, ``rsc_top`` from R13. No layout was
changed.

=====  ========  =========================================================
Run    Level     What it is
=====  ========  =========================================================
V1     both      ``make views`` at commit 0b5bffe on the databases and
                 sign-off extractions of R10P and R13, then
                 ``make timing-model-check-part timing-model-check``
V2     both      make signoff's steps after the ECO stages at commit
                 31cfd48, in the build that ``make signoff`` made from a
                 clean checkout of 3566b8d
RL2P   rsc_part  ``signoff run --release`` at commit 31cfd48
RL2T   rsc_top   ``signoff run --release`` at commit 31cfd48, stopped
                 after 60 minutes when V2 found the views' order unstable
RL3P   rsc_part  ``signoff run --release`` at commit 110dbb8
RL3T   rsc_top   ``signoff run --release`` at commit 110dbb8
=====  ========  =========================================================

1. Causes
=========

Early clock-to-output
---------------------

``write_timing_model`` (OpenSTA 3.1.0, as OpenROAD and ``sta`` on this
machine carry it) writes one table for each clock-to-output arc, from the
latest arrival at the output. A Liberty timing group has no separate
early value, and a second group of the same kind from the same pin is
dropped by OpenSTA's reader: a copy of the partition's slow view with a
second ``rising_edge`` group 100 ps earlier on ``evt_rsp_err`` timed that
output at 373.4 ps for both the maximum and the minimum arrival, and with
the two groups swapped at 273.4 ps for both. Read as a separate library
with ``read_liberty -min``, the same earlier copy gave 269.6 ps for the
minimum and 373.4 ps for the maximum. At the partition the earliest arrival
is up to 26.0 ps before the latest (``scan_out[9]`` at SS). At the top it
is up to 205.7 ps before (``cfg_wready``), whose drivers collect paths
from registers far apart.

Partition views inside the top's view
-------------------------------------

Release 1.0 wrote the top's views in an OpenROAD session on the top's
database, with each partition as its Liberty view. Those views hold
scalar checks written at an ideal input edge and clock-to-output tables
from an ideal clock edge, so every path into or out of a partition lost
the slew that the top's wiring gives the partition's pins. The scan ports
and ``scan_en``, whose nets reach every partition, moved most: input setup
by up to 27.9 ps and late clock-to-output by up to 32.2 ps at SS.

2. Changes (commit 0b5bffe)
===========================

* Each view session writes, after the late view, the earliest and latest
  arrival at every output per clock edge and transition, from
  ``report_arrival`` with the outputs unloaded, as ``write_timing_model``
  times them (``write_output_arrivals``, ``flow/views/view_common.tcl``).
  ``flow/views/early_view.py`` writes the early view: the late view with
  each clock-to-output table moved earlier by the difference. It fails on a
  view with an input-to-output arc, whose early value it does not know,
  and on an output without arrivals.
* The top's views are written in OpenSTA from the flat netlist: the top's
  view netlist with the partition's view netlist inside, the sign-off SPEF
  of the top and of the partition under each instance name
  (``flow/views/flat_model.tcl``). The session requires every loaded driver
  to carry parasitics.
* ``scripts/port_timing.tcl`` reads the late view with ``-max`` and the
  early view with ``-min``. The self-test adds an early view with one
  output 40 ps late, which fails with ``clock to output early
  llc_rsp_valid[4] rise on clk_core +39.9 ps``, and a folder without the
  early view, which fails with ``cannot check``.
* ``make own-checks`` now runs the abstract and timing-model checks too.

The first try of the output arrivals removed the input delays before
``report_arrival``; OpenROAD then stopped in its search
(``enqueueRefPinInputDelays``, ORD-2018) on the port budgets' reference
pins. The input delays stay: no input reaches an output without a
register, which ``early_view.py`` enforces.

3. Results (run V1)
===================

``make views`` took 35 minutes (15:14 to 15:49 UTC), 29 of them in the
top's three flat sessions of 9 to 10 minutes each at 3 threads, beside
the partition's timing-model check. A trial of the slow session alone at
4 threads took 5.3 minutes and 3.1 GB. The
partition's late views were written byte for byte as committed; the top's
late views changed. The check's summary of the top at the fast corner:

.. code-block:: text

   timing_model rsc_top fast: 51475 arcs on 12869 ports in both, 0 only in flat timing, 0 only in the view
     arc                       count     mean  optimistic  pessimistic   worst port
     input setup               12715 ...
     input hold                12712     +0.0         0.0          0.0   bank_rd_data[1108] rise on clk_core: view 298.9, flat 298.9 ps
     clock to output late      13024     -0.3         7.3          0.0   scan_out[103] fall on clk_ref: view 446.0, flat 453.3 ps
     clock to output early     13024     -0.3         0.0          7.3   scan_out[103] fall on clk_ref: view 436.7, flat 444.1 ps
   PASS  timing_model rsc_top fast: 51475 arcs within 10 ps

Largest difference from flat timing, in the direction optimistic for the
slice (ps):

========= ======= ====== ====== ====== ====== ======
Level     Corner  Setup  Hold   Late   Early  Check
========= ======= ====== ====== ====== ====== ======
rsc_part  slow    0.0    0.0    7.0    0.0    PASS
rsc_part  typical 0.0    0.0    7.7    0.0    PASS
rsc_part  fast    0.0    0.0    8.3    0.0    PASS
rsc_top   slow    0.0    0.0    5.4    0.0    PASS
rsc_top   typical 0.0    0.0    6.6    0.0    PASS
rsc_top   fast    0.0    0.0    7.3    0.0    PASS
========= ======= ====== ====== ====== ====== ======

The remaining late difference is on ``scan_out`` ports at both levels: the
view takes each output's load table from the first arc of its driver, and
flat timing from the arc that the path takes. It lies within the 10 ps
tolerance.

4. Order of the timing groups (commit 110dbb8)
==============================================

In run V2, ``make views`` wrote the partition's views and the top's slow
views byte for byte as run V1 had, but the top's typical and fast views
(late and early) differed in 12 lines each: the two timing groups of the
one top input that both ``clk_core`` and ``clk_cfg`` registers capture
stood in the other order. ``write_timing_model`` keeps a pin's groups in
a map keyed by the clock edge's address, so their order follows memory
layout. ``flow/views/order_timing.py`` now orders each pin's groups by
related pin after each view session, before the early view is made, and
fails if anything but the order would change. Applied to the views of V1
and of V2, with the early views made again from each run's own output
arrivals (equal in both runs), it gave byte-identical views at all three
corners; the partition's views do not change under it. The committed
views are those of V1 so ordered.

5. Release runs
================

============ ========= =====================================================
Run          Commit    Result
============ ========= =====================================================
V2, rsc_part 31cfd48   ``signoff run``: SIGNOFF PASS, ``rebuilt`` 8 of 8
V2, rsc_top  31cfd48   ``signoff run``: SIGNOFF PASS, ``rebuilt`` 8 of 8
V2, checks   31cfd48   ``own-checks: PASS`` (flat timing func SS setup
                       +7.9 ps, hold +11.7 ps; FF hold +1.5 ps; abstract
                       and timing-model checks at both levels), scan shift
RL2P         31cfd48   SIGNOFF PASS with ``--release``
RL3P         110dbb8   SIGNOFF PASS with ``--release``, setup +1.4 ps (SS),
                       hold +5.2 ps (FF), cell area 4,857.6 um2
RL3T         110dbb8   SIGNOFF PASS with ``--release``, setup +39.4 ps (SS),
                       hold +3.2 ps (FF), cell area 2,605.2 um2, 0 DRC
============ ========= =====================================================

V2's own sign-off runs read its views as the clean tree held them after
its ``make views``, re-ordered by ``order_timing.py`` before its top
sign-off began. The release runs took 34 minutes (rsc_part) and 102
minutes (rsc_top) at 3 threads each, beside V2.

6. Open
=======

* The top's flow still reads the partition's late views only (its
  abstract step). Its hold repair at the partitions' outputs relies on the
  10 ps of extra hold uncertainty of R13; flat timing and sign-off judged
  the result. Reading the early views there would change the top's
  implementation and is left for a later release.
* The views' arcs are not checked against a slice driver or a clock slew
  other than an ideal edge.
