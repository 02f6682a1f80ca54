.. ============================================================================
.. release_notes.rst : release notes of Friarbird-RSC 1.0
.. ============================================================================

===============================
Friarbird-RSC 1.0 release notes
===============================

1. Design
=========

Release 1.0 is the first hand-off of ``rsc_top``, the refresh and scrub
controller of one eDRAM LLC slice, to slice integration. The block holds
eight hardened partitions ``rsc_part`` in one row and the top logic at the
east end, 932.256 x 130.140 um in ASAP7, closed at 900 MHz. It has
285,230 placed cells, 32,743 in each partition and 23,286 at the top, and
40 SRAM macros, five in each partition. The RTL is the frozen RTL of the
specification, section 14, with no change since the freeze.

2. Sign-off state
=================

The sign-off command of the machine (``signoff`` 1.6d) judged both levels
as listed below. Its figures are recorded in ``runs/signoff.csv``.

========= ====== ================ ===================================================
Level     Run    Verdict          Main figures
========= ====== ================ ===================================================
rsc_part  R10P   SIGNOFF PASS     Setup +1.4 ps (SS), hold +5.2 ps (FF), IR 0.244%,
                                  29.6 mW, DRC and LVS clean
rsc_top   R13    SIGNOFF PASS     Setup +39.4 ps (SS), hold +3.2 ps (FF), IR 0.685%,
                                  243.2 mW, DRC and LVS clean
========= ====== ================ ===================================================

``signoff run --release`` passed at both levels on the same databases, at
commit 6a3b569 (runs RL1P and RL1T in ``runs/index.rst``). The databases
were built stage by stage over runs R10P to R13. ``make signoff`` from a
clean checkout of commit 3566b8d, whose RTL, constraints and flow equal the
release's, rebuilt the same partition and top: their final netlists and DEF
files and the committed views are identical to those of R10P and R13. In
that run both levels gave SIGNOFF PASS with figures equal to those
recorded, and the project's checks and the scan shift simulation passed
(``make signoff`` exit 0). The project's own checks on the
same databases gave the results below.

==================================== ======================================
Check                                Result
==================================== ======================================
Flat timing, both modes, SS and FF    Pass, worst hold +1.5 ps (FF)
Clock tree across the levels         Pass
SLVT share and outline               Pass
Scan shift, 104 chains               Pass
Abstract against the GDS             Pass
Timing views against flat timing     Fail, see section 4
==================================== ======================================

3. Hand-off views
=================

The hand-off set and how it is checked are described in "Friarbird-RSC
integration datasheet", sections 2 and 11. The LEF abstract, the Liberty
view of each corner and the pin order view of each level are committed
under ``views/``. The GDS, the netlist, the SPEF of each corner and the SDC
of each mode are built, not committed.

The views are rebuilt from committed files as follows.

.. code-block:: sh

   make signoff      # both levels to GDS, the views, sign-off and own checks
   make views        # the views alone, from the databases in build/

``make views`` writes every view into ``build/views`` and copies the
committed kinds into ``views/``. Sign-off's ``rebuilt`` check at each level
compares the committed views with those written again from the database
that it judges. ``make abstract-check`` and ``make timing-model-check``
hold the abstract and the timing views to the layout.

4. Open items
=============

The following items stay open in ``signoff/pending``, each with its figure
and cause.

* ``timing_model``: the Liberty views differ from flat timing by more
  than the 10 ps tolerance of ``make timing-model-check``. The partition's
  early clock-to-output is up to 25.5 ps late at SS (13.5 ps at FF),
  because a Liberty arc has one clock-to-output value, the late one. The
  top's early clock-to-output is up to 205.1 ps late on ``cfg_awready`` and
  ``cfg_wready``, and its input and late arcs move by up to 32.2 ps, most on
  the scan ports and ``scan_en``, because the partition views inside it
  are checks at an ideal clock edge. The integration datasheet, section 6,
  gives the margins that the slice must use until this is closed.

Three mutants of the top's draw survive and one of the partition's; the
mutant checks pass at both levels, and the specification's verification
section gives the reason why no test written from it can catch each.

5. Not run for this release
===========================

* Antenna rules, which ASAP7 does not have.
* An LVS with extracted devices: the kit has no LVS deck, so sign-off
  traces the GDS's metal and vias to the cells' pins.
* Timing through the SRAM macros at the slow and fast corners, which rests
  on their typical view with a 10% derate.
* The views' arcs against a slice driver and clock slew other than an ideal
  edge, and the abstract's obstructions against the GDS.
