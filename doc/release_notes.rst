.. ============================================================================
.. release_notes.rst : release notes of Friarbird-RSC
.. ============================================================================

============================
Friarbird-RSC release notes
============================

Release 1.2 (candidate)
=======================

1.2.1 What changed
------------------

Release 1.2 recovers hold buffers and clock power at both levels and mends
two faults of the RTL. The constraints of the sign-off modes, the
floorplans, the pins and the die areas are those of release 1.1.

The RTL changes are these ("R16 Reset window, UE fetch and derated timing
views"):

* A partition's ``llc_req_ready`` flip-flop takes the ``rst_core_n`` pin as
  well as the registered reset, so ready is 0 from the partition's first
  cycle in reset. Release 1.1 accepted and lost a request offered in that
  cycle.
* ``ue_log`` drops a fetch, without its own ``UE_CLEAR`` and without an
  entry, when a software write to ``UE_CLEAR`` of the same partition takes
  the register path after the fetch's ``UE_STATUS`` read. Release 1.1
  could push an entry with zeroed fields or with the fields of two errors,
  and could erase an error captured after the software clear.

The flow changes are these ("R15 Hold-buffer and clock power recovery"):

* The clock trees of both levels are built from BUFx4 to BUFx12f instead of
  BUFx24 (``PART_TREE`` and ``TOP_TREE``, now ``early`` by default).
* The partition's ``bank_`` and ``llc_`` input port registers are clocked
  ahead of its tree's root, and the partition's sign-off configuration
  lists them as registers clocked apart (``[[timing.offset]]``).
* The hold margins are derived from flat timing against each level's own
  timing: 2 ps in the partition, and 6 ps at the top with 9 ps more at the
  partition inputs. The top's flow adds 36 to 54 ps of setup margin on the
  inputs that feed the partitions, and its ECO hold round times SS and FF
  together.
* The ECO's repair round at each level first takes out the hold buffers
  that have hold slack to spare on the sign-off extraction.
* The hand-off timing views carry the block's own on-chip variation, and
  the timing-model check compares them with flat timing under the sign-off
  derates (integration datasheet, section 2.3).

The instances of both levels by kind (``make instance-count``) and the
power split of sign-off's power check are listed below for both releases.

================== ========== ========== ========== ==========
Item               rsc_part   rsc_part   rsc_top    rsc_top
                   1.1        1.2        1.1        1.2
================== ========== ========== ========== ==========
Run                B11P       B15P       B11T       B15T
Sequential         5,697      5,697      2,117      2,117
Clock cells        1,184      1,046      550        573
Hold buffers       2,422      867        742        529
Repeaters          3,017      3,013      14,427     14,413
Other logic        20,423     20,423     5,450      5,464
Macros, partitions 5          5          8          8
Total              32,748     31,051     23,294     23,104
Taps / fill        1,470 /    1,470 /    9,041 /    9,041 /
                   39,037     40,512     83,025     83,321
Power (mW)         29.58      27.66      243.2      227.00
Macros (mW)        20.25      20.25      --         --
Clock network (mW) 4.23       2.39       3.39       2.46
Registers (mW)     3.21       3.20       1.66       1.66
Logic (mW)         1.89       1.81       1.51       1.60
================== ========== ========== ========== ==========

The top's power includes its eight partitions, and its split is of its own
cells. Over the block, release 1.2 holds 8 x 867 + 529 = 7,465 hold
buffers against release 1.1's 20,118, and takes 8 x 7.41 + 5.71 =
65.0 mW of workload power outside the macros against 81.2 mW. The
figures of release 1.1 are those of runs B11P and B11T, which rebuilt its
databases for the count and equal R10P and R13.

1.2.2 Sign-off state
--------------------

The candidate's databases are those of runs B15P and B15T, made by one
``make signoff`` from a clean checkout, every step of which ran on the
files of commit c2b7310. The verdicts and main figures are listed below.

========= ====== ================ ===================================================
Level     Run    Verdict          Main figures
========= ====== ================ ===================================================
rsc_part  B15P   SIGNOFF PASS     Setup +13.6 ps (SS), hold +1.1 ps (FF), IR 0.262%,
                                  27.66 mW, DRC and LVS clean
rsc_top   B15T   SIGNOFF PASS     Setup +66.7 ps (SS), hold +5.8 ps (FF), IR 0.575%,
                                  227.00 mW, DRC and LVS clean
========= ====== ================ ===================================================

``signoff run --release`` of the partition passed on B15P's database with
B15's views and recorded figures (run RL5P, 30 checks). ``signoff run --release`` of the top has not
yet been run on B15T's database.
The project's own checks on the same databases gave the results below.

==================================== ======================================
Check                                Result
==================================== ======================================
Flat timing, both modes, SS and FF   Pass, setup +25.5 ps (SS), hold +1.9 ps (FF)
Clock tree across the levels         Pass
SLVT share and outline               Pass
Scan shift, 12 and 104 chains        Pass
Abstract against the GDS             Pass
Views against derated flat timing    Pass, every arc within 5.9 ps
==================================== ======================================

1.2.3 Open items
----------------

The candidate meets both targets of the recovery, 7,465 hold buffers
against 10,000 and 65.0 mW outside the macros against 73.1 mW, so
no row stands in ``signoff/pending``. It is not yet named release 1.2, and
``signoff run --release`` of the top on B15T's database is still to be
run.

The partition's hold at FF is +1.1 ps, against release 1.1's +5.2 ps,
since its margin is now the derived 2 ps and the ECO repairs to it on
sign-off's extraction. Three mutants of the top's draw survive and one of
the partition's, as in release 1.1.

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
