.. ============================================================================
.. r09_closure.rst : partition grid, top clocks and ECO repair
.. ============================================================================

=========================================
R09 Partition grid, top clocks and ECO
=========================================

Run R08 left the partition open on static drop (VSS 7.41 mV against
7.0 mV) and the top on shift hold (-81 to -120 ps), 19 slew pins (worst
444 ps) and clock slew (91 ps at TT against 60 ps on 84 channel-stage
clock pins). This run fixes each at its cause and builds both levels
again, the top on the views of the rebuilt partition's ECO database, in
the order of ``make signoff``.

=====  ========  =========================================================
Run    Level     What it is
=====  ========  =========================================================
R09A   rsc_part  Static drop of three grids on the R08 clock-tree database
R09X   rsc_top   Trial of the top's clock changes from the R08 placement,
                 on the R08 partition views, routed (flow extraction)
R09B   rsc_part  Rebuilt from the power grid, ECO, sign-off (commit 8d76798)
R09C   rsc_top   Rebuilt on R09B's views with commit bc1ec3c, ECO, sign-off
R09D   rsc_top   R09C's routed database with the midpoint ECO, sign-off of
                 the layout and timing checks
=====  ========  =========================================================

1. Partition drop (R09A)
========================

Every point of R08's VSS map above 3.5 mV stands at the east end of a row
that stops against the row keep-out of the eastern class-map column
(x = 75.3 um). With M5 pairs every 5.4 um, the last pair over those rows
stood at x = 70.98 um; the next one, at 76.38 um, falls in the keep-out,
where the rows' M2 rails do not reach. The row end was thus 5.2 um from its
last via to M5 and fed from one end, and the worst point was a BUFx24 of
the clock tree (clkbuf_4_13_0_clk_core_regs).

Each variant below was judged by OpenROAD's static analysis on a copy of
R08's clock-tree database, with the grid removed and built again, the
instance powers of R08's sign-off run and its M6 supply pins as sources.

======================== ============ ==========================
Grid                     VSS drop     Total power in the analysis
======================== ============ ==========================
M5 pairs every 5.4 um    9.40 mV      29.6 mW
M5 pairs every 2.7 um    3.67 mV      29.6 mW
======================== ============ ==========================

The grid of R08 reads 2 mV above its sign-off figure on this database,
whose clock tree stood before hold repair and detailed placement. The
2.7 um pitch went into the flow. The pairs cover about 12% of M5, against
6% before.

2. ECO repair
=============

R08's top ECO put 55 slew buffers in, each at the driver end of its net.
A net that repair splits loses its extracted parasitics, and its two new
nets are timed as bare pins, so the repair saw no wire behind the new
BUFx2 cells; after routing, 19 pins stood at up to 444 ps. Two ways were
tried on R09B's partition ECO before the third was kept:

============================================ ==================================================
Attempt                                      Outcome
============================================ ==================================================
Repair on global-routing estimates instead   No cell changed: the estimates read the 18 pins
of the extraction                            that the extraction puts at up to 353 ps below the
                                             256 ps that the 20% margin sets
A second pass on global-routing estimates    Stopped with RSZ-0074: the routed database lacks
after the pass on the extraction             the global routes of some nets
Repair on the extraction with BUFx2 and      Kept: 25 buffers and 3 cells resized in 24 nets,
BUFx3 barred from the slew repair            5 hold buffers
============================================ ==================================================

3. Top clocks (R09X)
====================

Three changes went into the top flow:

* The east region's delay chain starts at a node of the partition tree
  about 220 um west of the region. That wire was unrepeated and took
  135 ps (FF) to 158 ps (SS) in sign-off's extraction, far above the
  placement estimate that balances the chains, so the east region's
  registers stood about 140 ps behind ``clk_ref`` at FF. The wire now gets
  BUFx12f repeaters every 50 um or less, and ``clk_cfg`` and ``clk_ref``
  are matched to the east region's registers where these stand later
  than the partitions' with a one-buffer chain.
* The local trees are built with at most 16 sinks in 25 um. A channel
  segment is a column about 4 um wide, and the tree builder's own choice
  of 20 sinks in 50 um ran a leaf net 72 um up a column.
* The flow's constraints keep the hold checks of shift on the four
  ``clk_ref`` crossings and the bounds of func, so the flow and the ECO
  put in the hold delay that shift needs. func still excepts hold on
  these crossings, whose clocks are asynchronous in func.

R09X applied them from R08's placement, on R08's partition views, and was
routed; the figures below are the flow's own extraction at the slow
corner, timed with a limit of 60 ps set on every clock pin.

=================================================== ===================
Item                                                R09X
=================================================== ===================
Clock pins above 60 ps (SS)                         0
Data pins above 320 ps, before any ECO (SS)         6, worst 344 ps
Shift hold, worst (FF)                              -12.4 ps
=================================================== ===================

At global routing the trial showed the limit of the balance. It sizes the
chains at the slow corner, where the BUFx4 chains of ``clk_cfg`` and
``clk_ref`` scale by about 1.8 from FF to SS, while the repeated M5 wire
of the partition tree scales by about 1.35. With ``clk_cfg`` matched at
SS, it stood 140 ps before the east region's registers at FF, hold repair
put about 135 ps (FF) into the ``pace_period`` paths from ``u_axil_regs``
to ``u_slot_sync``, and setup at SS missed by 55.6 ps on
``u_slot_sync/pace_fraction[11]`` (global-routing estimate; that trial
matched ``clk_cfg`` to the partitions' registers, 30 ps before the east
region's).

4. Partition (R09B)
===================

The partition was rebuilt from its power grid with commit 47ebe28; global
routing left no overflow and detailed routing 0 violations, with 290,215 um
of wire. Its ECO (commit 8d76798) put in 25 slew buffers, 5 hold buffers
and 3 resized cells (33 cells, 65 nets). Detailed routing stopped once on
an unchanged flip-flop without an access point (DRT-1231 on
``g_bank[1].u_bank/rd_data[136]``), and the stage's second run, with that
cell's nets rerouted as well, routed clean. Sign-off with ``--record``
passes every check:

======================================= ======================================
Item                                    R09B
======================================= ======================================
Verdict                                 SIGNOFF PASS (29 checks passed)
Setup, func, SS / TT / FF               +8.1 / +143.7 / +211.7 ps, TNS 0
Hold, func, SS / TT / FF                +19.9 / +14.8 / +5.1 ps
Setup and hold, shift, worst            +3,584 ps, +5.1 ps
Static drop, VDD / VSS                  0.244% (1.70 mV) / 0.240% (1.68 mV)
Power, workload                         29.5 mW (macros 20.3 mW)
Clock skew, clock slew (TT)             58.3 ps, 45.4 ps
Port-register skew, SS                  27.2 ps (at most 55.6 ps)
DRC, routing, LVS                       pass, 0 violations, pass
Cell area, utilization                  4,783 um2, 56.8%
Wire                                    290,157 um
SLVT share                              0.4% (scripts/slvt_share.py)
Scan shift                              12 chains of 474 or 475, pass
======================================= ======================================

The drop map is ``rsc_part_ir_drop_r09.png``, on the scale of R08's worst
point (7.41 mV). The partition's views were rebuilt from this database.
Their timing-model check still finds the early clock-to-output up to
24.8 ps (SS) later than flat timing, because the Liberty writer gives the
late value only (pending row ``timing_model``).

5. Top (R09C)
=============

The top was built on R09B's views from synthesis with commit bc1ec3c. The
balance put the partition registers' target at 579.1 ps (pins 326.9 ps
plus 252.2 ps inside) and the east region's registers at 598.2 ps with a
one-buffer chain, and matched ``clk_cfg`` (600.8 ps) and ``clk_ref``
(606.4 ps) to the east region. Detailed routing left 0 violations. The
ECO (commit 8d76798) put in 45 slew buffers and 355 hold buffers, almost
all on bank and LLC input ports that the extraction put within the 5 ps
hold margin; it could not lift ``u_part1/llc_rpt_valid`` above -6.0 ps of
that margin, and the pin passes sign-off's hold check. 800 nets were
routed again, clean on the first run.

========================================= =====================================
Item                                      R09C
========================================= =====================================
Verdict                                   SIGNOFF FAIL: open on clocks,
                                          electrical and record; slack, macros
                                          and levels failed only on their
                                          pending rows, which had nothing left
                                          to fail
Setup, func, SS / TT / FF                 +18.2 / +170.0 / +256.0 ps
Hold, func, SS / TT / FF                  +22.0 / +15.1 / +3.0 ps
Setup and hold, shift, worst              +1,057 ps, +3.0 ps
Static drop, VDD / VSS                    1.17% (8.22 mV) / 1.44% (10.1 mV)
Power, workload, with the partitions      242.8 mW
Clock skew, port-register skew (SS)       39.8 ps, 14.4 ps
Clock slew (TT)                           78.5 ps on 42 of 2,117 register
                                          clock pins (R08: 90.9 ps on 84)
Slew pins over 320 ps, SS / TT / FF       8 / 6 / 6, worst 403 ps
DRC, routing, LVS                         pass, 0 violations, pass
Cell area, SLVT share                     2,716.8 um2, 0.1%
Flat timing, func slow                    setup -24.2 ps (total -507.8 ps)
Flat timing, func and shift fast          hold -8.4 ps (total -40.9 ps)
Flat timing, shift slow                   pass (hold +12.3 ps)
Clock tree script, slow / fast            pass / pass
Scan shift                                104 chains, 47,687 flops, pass
========================================= =====================================

The shift hold misses of R08 are gone: shift hold is +3.0 ps at FF in
sign-off and +12.3 ps (SS) in flat timing, and the clock-tree script
finds the partitions' register means 23.7 ps (SS) and 20.7 ps (FF) apart,
the top's registers 11.9 and 12.9 ps before them, and ``clk_cfg`` 18.9 ps
(SS) and 43.9 ps (FF) before the top's ``clk_core``, all within the
55.6 ps window. The FF figure shows the balance's limit of section 3.

Three items are left:

* Slew. The 8 pins are on nets between channel segments that the ECO
  split with a BUFx4f at the driver end: ``place15515/A`` at 403 ps, fed by
  ``wire18347`` at x = 677.5 um over 113 um of wire. Section 6 repairs them.
* Clock slew. The worst pin's leaf (``clknet_3_2__leaf_clock_segment_6_net``)
  is driven from y = 79.9 um and its 10 sinks stand at y = 7 to 9 um, so
  the leaf runs 72 um down the column: the tree builder kept the cluster
  to 25 um but placed its buffer far from it. 23 leaves span more than
  30 um. At the slow corner the extraction puts the worst pin at 78.8 ps,
  about its typical-corner figure, because the slew is that of the wire.
* Flat timing. The setup miss runs from the ``llc_rpt_valid`` ports into
  ``u_class/sweep_word`` in the partitions. The partition closes this path
  with 8.1 ps against a budget that takes 40 ps for the port buffer and
  channel wire (floorplan document, section 7); in the routed top the port
  path takes more. The budgets are to be derived again from the routed
  top's figures and the partition closed against them.

6. Top ECO with midpoint buffers (R09D)
=======================================

The ECO was run again from the routed database that R09C's ECO started
from, with ``ECO_MIDPOINT``:
the 23 nets that the extraction puts above 288 ps (90% of the limit) each
got a BUFx6f midway between the driver and the loads that miss, and the
resizer did not repair slew. Timing repair put in the same 355 hold
buffers. 756 nets were routed again, clean on the first run.

A further stage, ``ECO_CLOCK_SPLIT``, puts a BUFx12f midway along each
clock leaf whose register clock pins the extraction puts above 54 ps at
the slow corner; it found 9 such leaves on the same database. Its detailed routing
started at 2,735 violations and was stopped for time after the first
pass, so it is not part of the flow yet and no figure of it exists.

R09D was judged with ``signoff run -D stage=eco2 --only`` on the layout,
timing and netlist checks (lock, structure, equivalence, gate-level
simulation, placement, macros, grid, routing, power, IR, DRC, LVS,
corners, parasitics, slack, clocks, electrical, constraints, views,
levels, goals, size, crossings); the RTL checks (bench, coverage,
mutants) are R09C's, on the same RTL. Its views were rebuilt from this
database and are the committed ones; ``rebuilt`` passes.

========================================= =====================================
Item                                      R09D
========================================= =====================================
Slack, every mode and corner              pass (36 of 36 items)
Slew pins over 320 ps                     1 at every corner: the input of
                                          ``eco_midpoint_0``, 528 ps (SS)
Clock slew (TT)                           79.7 ps on 42 of 2,117 pins
IR, macros, routing, LVS, equivalence,    pass
gate-level simulation, views
DRC, levels, goals                        not finished when this record was
                                          written; R09C passes all three
========================================= =====================================

The one pin left is the input of the first midpoint buffer. Its net ran
about 500 um along the south channel from ``place15857`` (BUFx6f, x =
781 um), and one buffer midway leaves two 248 um runs. Such a net needs a
buffer every 100 um or so; the midpoint stage is to place that many along
the line from the driver to its loads.

7. Open and next
================

* Clock slew: keep each channel segment's leaf buffers beside their sinks,
  for instance a root per half column (north and south channel registers)
  or a limit on the distance between the tree's buffers, and rebuild the
  top from its clock tree; or route the clock-leaf split stage of
  section 6 to the end and judge it.
* Slew: buffers every 100 um on the ECO's long nets.
* Flat timing: derive the partition budgets from the routed top's port
  and channel delays (``make top-channel-delay``, not yet run) and close
  the partition against them; find the 8.4 ps hold miss at FF.
* Clock balance across corners: chains of BUFx4 scale by about 1.8 from
  FF to SS and the partition tree by about 1.35, so ``clk_cfg`` matched at
  SS stands 44 ps early at FF.
