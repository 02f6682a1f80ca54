.. ============================================================================
.. release_notes.rst : release notes of Friarbird-RSC
.. ============================================================================

============================
Friarbird-RSC release notes
============================

Release 1.1
===========

1.1.1 What changed
------------------

Release 1.1 is release 1.0 with new timing views. The RTL, the
constraints, the flow and the databases of both levels are those of 1.0:
``rsc_part`` from run R10P and ``rsc_top`` from run R13. The LEF abstracts,
the pin order views and the partition's Liberty views are unchanged.

* Each level has an early Liberty view per corner besides the late one
  (``views/*/*_early.lib``). ``write_timing_model`` gives each
  clock-to-output arc the latest arrival only, which put the early
  clock-to-output of 1.0's views up to 25.5 ps (partition) and 205.1 ps
  (top) later than the layout's at SS. The early view moves each
  clock-to-output table by the difference between the latest and the
  earliest arrival that the view's own session times at the output. The
  slice reads it for the minimum analysis.
* The top's Liberty views are written from the flat netlist, the top's
  with each partition's inside and the sign-off SPEF of both levels. 1.0's
  were written from the partitions' Liberty views, whose checks at an
  ideal edge moved the top's input and late arcs by up to 32.2 ps.

* The timing groups of each pin of a view stand in the order of their
  related pins (``flow/views/order_timing.py``), so that a view written
  again from the same database equals the committed one.

Both levels' views now pass the timing-model check, every arc within its
10 ps tolerance at SS, TT and FF, so the margins that release 1.0 asked of
the slice are withdrawn ("Friarbird-RSC integration datasheet", section 6).

1.1.2 Sign-off state
--------------------

The sign-off verdicts and recorded figures of both levels are those of
release 1.0 below (runs R10P and R13), since the databases are the same.
At the release commit:

========= ====== ========= ===================================================
Level     Run    Commit    Result
========= ====== ========= ===================================================
rsc_part  RL3P   110dbb8   ``signoff run --release``: SIGNOFF PASS, figures
                           equal to R10P's (setup +1.4 ps at SS, hold +5.2 ps
                           at FF)
rsc_top   RL3T   110dbb8   ``signoff run --release``: SIGNOFF PASS, figures
                           equal to R13's (setup +39.4 ps at SS, hold +3.2 ps
                           at FF)
========= ====== ========= ===================================================

``make signoff``'s steps after the ECO stages ran at commit 31cfd48 (run
V2) in the build that ``make signoff`` made from a clean checkout of
3566b8d, whose RTL, constraints and flow up to the ECO stages equal this
release's: the sign-off extractions, ``make views``, ``signoff run`` at
both levels (SIGNOFF PASS at both), the project's checks with the abstract
and timing-model checks (``own-checks: PASS``) and the scan shift
simulation. The ECO stages, which ``make signoff`` runs again, were not
repeated. 110dbb8 adds only the ordering of the views' timing groups; run
V2's views, so ordered, equal the committed ones byte for byte.

Commits after 110dbb8 change documents only. The records are in
``runs/r14_timing_views.rst``.

1.1.3 Open items
----------------

No row stands in ``signoff/pending`` or ``tb/pending``. Three mutants of
the top's draw survive and one of the partition's; the mutant checks pass
at both levels, and the specification's verification section gives the
reason why no test written from it can catch each. What was not run is
listed in section 1.0.5, and the views' limits in the integration
datasheet, sections 6 and 12.

Release 1.0
===========

1.0.1 Design
------------

Release 1.0 is the first hand-off of ``rsc_top``, the refresh and scrub
controller of one eDRAM LLC slice, to slice integration. The block holds
eight hardened partitions ``rsc_part`` in one row and the top logic at the
east end, 932.256 x 130.140 um in ASAP7, closed at 900 MHz. It has
285,230 placed cells, 32,743 in each partition and 23,286 at the top, and
40 SRAM macros, five in each partition. The RTL is the RTL frozen in the
specification, section 14, with the three changes after the freeze that
section 14.2 lists: the channel repeater beside ``u_part3``, the core clock
entry on the north edge and the walker's 1x refresh while its class word
is missing.

1.0.2 Sign-off state
--------------------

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

1.0.3 Hand-off views
--------------------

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

1.0.4 Open items
----------------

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
  gives the margins that the slice must use until this is closed. Closed in
  release 1.1.

Three mutants of the top's draw survive and one of the partition's; the
mutant checks pass at both levels, and the specification's verification
section gives the reason why no test written from it can catch each.

1.0.5 Not run for this release
------------------------------

* Antenna rules, which ASAP7 does not have.
* An LVS with extracted devices: the kit has no LVS deck, so sign-off
  traces the GDS's metal and vias to the cells' pins.
* Timing through the SRAM macros at the slow and fast corners, which rests
  on their typical view with a 10% derate.
* The views' arcs against a slice driver and clock slew other than an ideal
  edge, and the abstract's obstructions against the GDS.
