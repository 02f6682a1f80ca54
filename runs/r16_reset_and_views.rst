.. ============================================================================
.. r16_reset_and_views.rst : reset window, UE fetch, derated views, B15
.. ============================================================================

=====================================================
R16 Reset window, UE fetch and derated timing views
=====================================================

Two design faults and a gap in the hand-off views were found after run
B14, and the block was laid out again with the mends in one run, B15,
made by ``make signoff`` from a clean checkout.

1. Demand ready in a partition's first reset cycle
==================================================

A partition registers its ``rst_core_n`` pin once, and ``dmd_queue``
cleared its ``llc_req_ready`` flip-flop only from that registered reset.
Ready therefore fell one cycle after the partition's logic entered reset,
and a request offered in that cycle was accepted, cleared from the
ingress register at the cycle's end and lost, with no bank command and no
response. The flip-flop now also clears when the pin itself is sampled
low, so ready is 0 from the first reset cycle. The release from reset is
unchanged.

The testbench holds ``llc_req_ready`` of every partition at 0 from its
first reset cycle (two cycles after the top pin falls in the east, three
in the west) in every run, and the resets run adds six core resets in a
saturating demand stream on all eight partitions. On the RTL of B14 the
check failed in every partition reset (``48 of 48 partitions entered reset
with llc_req_ready high``, 184 partition resets over the resets run); with
the mend it prints ``0 with llc_req_ready high in reset``.

2. Software UE_CLEAR during a UE log fetch
==========================================

``ue_log`` reads a partition's UE capture field by field and pushed, at
its ``UE_TOTAL`` step, whatever the reads had returned. A software write
to ``UE_CLEAR`` that reached the partition between the fetch's
``UE_STATUS`` read and its ``UE_SYNDROME`` read left an entry with zeroed
fields (``0x0000000p``, or the report's address with syndrome 0), and an
error captured after the software clear was mixed into the entry and then
erased by the fetch's own clear. The capture changes only when it is
cleared, so ``cfg_bridge`` now tells ``ue_log`` when it grants a software
write to ``UE_CLEAR``, and ``ue_log`` drops its fetch without its own
clear and without an entry when that write is to the partition being
fetched and falls after the fetch's ``UE_STATUS`` read. A new fetch then
starts while ``evt_ue_pending`` is 1.

The errors run adds 81 trials, each one fatal LLC report and a software
``UE_CLEAR`` issued 0 to 160 core cycles after it in steps of 2, and 12
trials with a second fatal report just after the clear. On B14's RTL, 9 of
the 81 trials left a false entry and 5 of the 12 mixed the two reports or
lost the second; with the mend the run prints ``69 trials with the
report's entry, 12 with no entry, 0 with another entry`` and ``12 with
the second alone, 0 faults``.

3. Timing views and on-chip variation
=====================================

OpenSTA's ``write_timing_model`` moves the SDC's derates aside while it
times a view, so the views held none of the 5% (10% on the SRAMs) with
which the block is signed off, and the timing-model check compared them
with flat timing that had no derates either. The view flow now times
every port arc flat, from sign-off's netlists and extraction, with and
without the On-chip variation section of the level's SDC
(``scripts/port_timing.tcl``), and ``flow/views/derate_view.py`` moves
each check and clock-to-output table of the late and early view by the
difference. The check gives its flat side the same derates. Its self-test
derates the small case with ten times the sign-off derates, and a view
left underated fails there, 76 ps off on a clock-to-output arc.

4. Run B15
==========

B15 is ``make signoff`` from a clean clone of main, with
``SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``, in a new build folder. It was
started at commit 90c4428, which holds the two RTL mends. While the
partition was in detailed routing, the clone was fast-forwarded to 540b1dd
(the derated views and check) and then to c2b7310 (the documents and the
two tests); those commits change no input of a flow stage, and every step
that reads the files they change (the views, the sign-off runs and the
project's checks) ran after the last fast-forward. Every step of B15
therefore ran on the files of c2b7310, and ``make signoff`` at c2b7310
rebuilds it. It ended with exit 0 after 6 hours 25 minutes.

The partition's ECO route stopped twice on a pin without an access point
(DRT-1231, ``u_patrol/p0_data[73]`` and ``g_bank[0].u_bank/rd_data[97]``),
and its third attempt routed every signal net again along its guides, as
the ECO stage provides. The hold buffers by stage, from the repair logs
and ``make instance-count``:

============================== ====== ====== ====== ======
Stage                          B14P   B15P   B14T   B15T
============================== ====== ====== ====== ======
Routed database                1,141  896    833    490
ECO repair round, recovered    -137   -42    -88    -45
ECO repair round, inserted     36     13     2      10
ECO hold round                 --     --     256    74
ECO database                   1,040  867    1,003  529
============================== ====== ====== ====== ======

The block holds 8 x 867 + 529 = 7,465 hold buffers against the target of
10,000.

Sign-off of B15P (``--record``, 6 threads) gave SIGNOFF PASS with 29
checks passed, and of B15T SIGNOFF PASS with 30:

=============================== ============ ============ ============ ============
Item                            B14P         B15P         B14T         B15T
=============================== ============ ============ ============ ============
Setup, func, SS (ps)            +7.0         +13.6        +52.3        +66.7
Hold, func, FF (ps)             +2.2         +1.1         +4.9         +5.8
Power, workload (mW)            27.69        27.66        227.27       227.00
Outside the macros (mW)         7.43         7.41         5.79         5.71
Cell area (um2)                 4,552.1      4,540.0      2,580.6      2,534.3
Static drop, VDD / VSS          0.244% /     0.247% /     0.442% /     0.465% /
                                0.240%       0.262%       0.565%       0.575%
Hold buffers                    1,040        867          1,003        529
=============================== ============ ============ ============ ============

The block takes 8 x 7.41 + 5.71 = 65.0 mW outside the macros,
against the target of 73.1 mW. The partition's worst hold at FF is
+1.1 ps, below the 2 ps to which its ECO repairs on the extraction of the
base database, because the ECO's own routes change the wires; flat timing
of the block reads +1.9 ps there.

The project's checks, run by ``make signoff`` beside the top's sign-off,
all pass (``own-checks: PASS``, scan shift of 12 and 104 chains PASS):

============== ====================== ==============
Mode, corner   Setup WNS / TNS (ps)   Hold WNS (ps)
============== ====================== ==============
func, SS       +25.5 / 0              +8.9
func, FF       +247.2 / 0             +1.9
shift, SS      +1,055.6 / 0           +8.9
shift, FF      +1,084.6 / 0           +1.9
============== ====================== ==============

The clock-tree check passes (partition means 20.4 ps apart at SS and
16.8 ps at FF, the top's registers 12.7 and 9.5 ps before them,
``clk_cfg`` 17.4 and 40.1 ps before ``clk_core``), the SLVT share (0.3%
and 0.1%), outline and abstract checks pass, and the timing views, now
with the block's derates, lie within 3.9 / 4.7 / 5.3 ps (partition) and
4.1 / 5.0 / 5.9 ps (top) of derated flat timing at SS / TT / FF. The
derates moved the views' arcs by up to 30.3 ps (partition input setup,
``llc_rpt_valid``) and 46.6 ps (top input hold) at SS, and by 14.6 and
27.4 ps of input hold at FF (``derate_view.py`` in the make log).

``signoff run --release`` of the partition on B15P's database, with B15's
views and recorded figures in the work area (run RL5P, 5 threads, its own
output folder), gave SIGNOFF PASS with 30 checks. ``signoff run --release`` of the top on B15T was not run.

5. Not done
===========

B15 took the RTL changes by a new run, so no ECO patch of an earlier
database was written. ``signoff run --release`` of the top on B15T was not
run. Mutants 17, 98
and 108 of the top's draw and 104 of the partition's survive, as before.
