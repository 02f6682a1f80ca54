.. ============================================================================
.. r10_closure.rst : channel clock roots, gap straps and partition budgets
.. ============================================================================

==================================================
R10 Channel clock roots, gap straps and budgets
==================================================

Run R09 left the top open on clock slew (78.5 ps at TT against 60 ps on
42 channel-stage clock pins), on one slew pin after its ECO (528 ps
against 320 ps) and on its record, and the project's flat timing across
the hierarchy failed by 24.2 ps (setup, SS) and 8.4 ps (hold, FF). This
run finds the cause of each and builds both levels again.

=====  ========  =========================================================
Run    Level     What it is
=====  ========  =========================================================
R10    rsc_top   North and south channel roots and repeated ECO buffers,
                 from the R09 placement on R09B's views; sign-off stopped
                 before DRC and mutants
R10P   rsc_part  Rebuilt with the port budgets derived from R09C's flat
                 timing, ECO, sign-off
R11    rsc_top   Rebuilt on R10P's views with the gap straps, ECO, sign-off
=====  ========  =========================================================

1. Clock slew of the channel stages
===================================

Each channel segment had one root at mid height in the row gap, between
its north channel (about 100 registers) and its south channel (8 to 41).
The tree builder placed the south channel's leaf buffer at mid height as
well: in R09C, ``clknet_3_2__leaf_clock_segment_6_net`` was driven from
y = 79.9 um and its ten clock pins stood at y = 7.3 to 8.6 um, 75 um of
wire, and the segment's delay chain in the north channel drove the root
over another 55 um. The smaller clusters of run R09 did not change this,
since the leaf buffer stands where the tree's topology puts it, not at its
cluster.

Each channel now has a root of its own at the middle of its registers
(``pre_cts.tcl``). A south root is fed from its partition's clock net down
the row gap by two BUFx12f repeaters (at most 50 um of wire each), and its
delay chain stands beside it (``post_cts.tcl``). In R10 no leaf net of a
channel segment runs more than 22 um from its driver to a clock pin, and
sign-off's clock check passes (R09C: 42 pins above 60 ps).

2. Slew pins after the ECO
==========================

R09D's ECO put one BUFx6f midway on each long net that missed, which left
a 500 um net with two 248 um runs and its buffer's input at 528 ps. The
ECO now puts BUFx6f repeaters evenly on the line from driver to loads,
with at most 120 um between them (``eco.tcl``). In R10 it repeated 21 nets
with 24 buffers, the 498 um net with four, and sign-off's electrical check
passes with no pin over the limit.

3. Drop in the row gaps (R10)
=============================

R10 failed the top's IR share: VDD 2.03% (14.2 mV) and VSS 2.16%
(15.1 mV) against 1.5%, at one spot (``rsc_top_ir_drop_r10.png``): the
rows of the gap east of ``u_part7`` at y = 119.3 um, where four BUFx24 leaf
buffers of segment 7, its delay chain and the east region's first delay
buffer stood within 3 um. The gap rows are about 3 um wide and reach M5
only where a strap pair crosses the gap. With pairs every 10.8 um, that gap
had none, and its rows were fed along M1 and M2 from the east region's
first pair, 8.4 um away; two other gaps had no pair either. The M5 pairs now
stand every twelfth of the partition pitch (9.396 um), with one pair
centred in every gap (``pdn.tcl``), and a north channel's delay chain
stands beside its root in the channel instead of at the top of the gap.

R10 also missed hold at FF by 3.8 ps on two endpoints, from
``llc_rpt_valid[1]`` to the partition pin ``u_part1/llc_rpt_valid``.
Setup passed in both modes at every corner (func +13.6 / +165.9 /
+256.6 ps at SS / TT / FF), as did the clock, electrical, routing, LVS,
equivalence and gate-level checks. Its sign-off was stopped
before DRC and the mutants had ended, to give R11 the cores.

4. Partition port budgets (R10P)
================================

Flat timing of R09C failed on two kinds of paths, and in both the
partition's own timing of the same path gave a slack that the flat timing
did not:

================================ ================= ============ ==========
Path                             Partition alone   Flat         Apart
================================ ================= ============ ==========
``llc_rpt_valid`` to ``u_class/  +8.1 ps (SS)      -24.2 ps     32.3 ps
sweep_word[25]``, setup
``llc_rpt_valid`` to ``u_patrol/ +18.2 ps (FF)     -8.4 ps      26.6 ps
rpt_valid``, hold, ``u_part1``
================================ ================= ============ ==========

The top port buffer and the channel wire took 34.9 ps, within the 40 ps
allowance. The rest is the clock: the top's ports count from the strip's
mean register arrival, the 5% on-chip variation of the top's tree to the
partition pin falls on both ends of such a path, and ``u_part0``'s
registers stood about 12 ps before the strip's mean at SS. The partition's
own timing sees none of it. Design review row C5 had foreseen the
variation term. The partition budgets now carry 40 ps for the clock on top
of the 40 ps for the wire (``bank_`` 525 ps, ``llc_`` 635 ps), and the
``bank_`` and ``llc_`` inputs may change 30 ps before the partition's mean
clock edge (floorplan document, section 7).

The partition closed at these budgets. Its hold repair took 2,419 buffers
(2,274 at the clock tree for 1,535 endpoints, most of them port registers
behind inputs, and 145 at global routing), against 1,667 in R09B. The
top's took 677 (480 and 197), against 3,149 (962 and 2,187) in R10 on R09B's
views. Over the block that is 20,029 hold buffers against
16,485.

