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

5. Top on the new partition (R11)
=================================

R11 rebuilt the top from synthesis on R10P's views, with the gap straps
and the north chains beside their roots (commits af762ec to f9b929d). The
clock balance put every channel root within 12 ps of its target of
573.9 ps at SS (partition pins 333.1 ps plus 240.8 ps inside); the east
region stood 24.7 ps after it with a one-buffer chain, and ``clk_cfg`` and
``clk_ref`` were matched to the east region. Repair after the tree and after
global routing found no setup miss, and its hold repair ended with no
miss; R10's ended at -8.3 ps into ``u_part1/llc_rpt_valid``. The ECO repeated 23 nets with 26
buffers and put in 12 hold buffers.

======================================= ======================================
Item                                    R11
======================================= ======================================
Verdict                                 SIGNOFF FAIL: hold; clocks, electrical
                                        and record only on their pending rows
Setup, func, SS / TT / FF               +37.1 / +179.6 / +256.5 ps
Hold, func, SS / TT / FF                +8.2 / -0.8 / -11.9 ps
Setup and hold, shift, worst            +1,056 ps, -11.9 ps
DRC, routing, LVS                       pass, 0, pass
Static drop, VDD / VSS                  0.53% (3.74 mV) / 0.69% (4.79 mV)
Power, workload                         243.2 mW
Clock skew, clock slew                  63.2 ps, 33.5 ps
Port-register skew                      20.4 ps
Cell area, wire                         2,601.3 um2, 363,638 um
Mutants caught, all / control           29 of 30, 18 of 20
======================================= ======================================

The drop map is ``rsc_top_ir_drop_r11.png``: the worst points are clock
buffers of the north channels (4.79 mV at
``clkbuf_3_1_0_clock_segment_0_net``), against 15.1 mV in R10 and
10.1 mV in R09C.

Hold at FF misses on five endpoints, worst from
``g_chan[7].u_chan_stage/fast_delta[4]`` in the south channel of segment 7
to ``u_fast_count/delta[53]`` in the east region: a path of one inverter,
53 ps, between a register clocked at 362 ps and one clocked at 432 ps.
The ECO's hold repair, timed on the extraction of the database before the
ECO, left every endpoint at +5.3 ps or better; the extraction after the ECO's
routing reads this path 17.2 ps worse. The ECO stage repairs once, on the extraction from before its
own changes; a second round on the ECO database's own extraction is the
next step. A first try of it stopped in the repeater step (ODB-0440),
because the flow's constraints leave ``test_mode`` free, the extraction
puts its nets into the partitions above 288 ps, and the step found no
database net by the name that the timer gives for them; sign-off holds
``test_mode`` constant in both modes and has no slew limit on those nets.

Flat timing of R11 across the hierarchy passes setup in both modes at
both corners (func SS +7.9 ps, against -24.2 ps in R09C) and fails hold
at the fast corner by 13.1 ps (total -23.7 ps) on the same path, and by
4.7 and 2.9 ps from ``scan_in[77]`` and ``scan_in[81]`` into ``u_part6``.
The scan inputs keep the partition's hold budget of 0, which lacks the
clock's share that the ``bank_`` and ``llc_`` inputs now carry.

6. Open
=======

* A second hold round in the top ECO stage, timed on the ECO database's
  own extraction, for R11's five hold endpoints (``rsc_top:slack``).
* The partition's ``scan_`` inputs carry a hold budget of 0, and flat
  timing misses by up to 4.7 ps on two of them (``flat_timing``).
* The top's record waits for a passing run (``rsc_top:record``).
* Three mutants of the top's draw survived, with no bench case failing on
  them and their effect not yet analysed; the mutant check passes at
  29 of 30 and 18 of 20. Each needs a test, or the reason why no port can
  observe it in the specification's verification section:

  - ``rtl/common/clk_gate.sv:12``: the test enable of
    ``u_part0.u_patrol.u_p0_gate`` stuck at 1 at pin SE of
    ``u_part7.u_patrol.u_p1_gate.u_icg``;
  - ``rtl/part/class_update.sv:536``: ``~(|dirty_hit)`` stuck at 1 in
    ``~(|dirty_hit) & insert_pick[e]`` (``u_part5.u_class.dirty_data``);
  - ``rtl/part/ref_walker.sv:208``: ``all_1x`` stuck at 0 in
    ``all_1x | ~started`` (``u_part1.g_walker[2].u_walker.cm_pf_req``).

  The partition's draw of R10P left one control mutant alive
  (``rtl/part/bank_port.sv:67``, the write-data load enable stuck at 1),
  for which the specification's verification section gives the reason.
  These are listed here rather than as pending rows, because the mutant
  check itself passes and sign-off reads a single list of open items.
