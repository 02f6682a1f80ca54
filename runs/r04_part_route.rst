.. ============================================================================
.. r04_part_route.rst : partition clock tree, routing and sign-off
.. ============================================================================

=============================================
R04 Partition clock tree, routing and sign-off
=============================================

The partition was taken from its placement through scan stitching, the
clock tree, global and detailed routing, fill and GDS (``make part-final``,
8 threads), and then through ``signoff run signoff/rsc_part.toml`` in full.
The scan chains are stitched after global placement, 12 chains of 474 or
475 flip-flops on ``clk_core``. The SRAM clock pins are taken off before
the tree is built and joined to the nearest ungated leaf of the register
tree afterwards, 4.8 to 14.4 um away. The SDC is read again after the tree,
so that the port budgets count from the registers' mean clock arrival.

Run A stopped in the clock-tree stage. Hold repair found 3,913 endpoints,
nearly all of them port inputs, which may change at the mean clock arrival,
and scan inputs taken straight from the neighbouring flop. With plain
buffers it ran out of its buffer allowance::

    final |  0 | 6380 |  0 | +7.2% | -2.876 | -124.348 | u_sched/llc_rsp_tag[2]$_SDFFE_PN0P_/SI
    [INFO RSZ-0032] Inserted 6380 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The platform bars the HB delay cells together with the other ``*xp*``
cells. Run B frees them for hold repair only, in the clock-tree hook, and
raises the allowance to 40%. The same 3,913 endpoints then took 3,969
cells, one a path, for 6.3% more area.

Run B routed globally with no overflow (M2 and M3 at 45%, M6 at 15%) and
+5.6 ps of setup slack. Detailed routing took 1 h 40 min on 8 threads,
because the edges carry about 800 pins each. The violations fell from
13,877 after the first pass to 0 after the eighth.

The sign-off run on Run B failed only on slew and on one port without a
buffer::

    FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 51 pins over; worst u_class/_10993_/B 0.3341 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

The scan inputs are joined after the flow buffers its ports, and the first
flop of chain 7 is the only one that was not buffered later by hold repair.
The ECO stage (``make part-eco``, ``flow/eco.tcl``) repairs both on the
routed database with the sign-off parasitics, reroutes only the changed
nets and writes the final database in a work area of its own.

The figures of the sign-off run on Run B are listed below.

=============================== ============ ============
Figure                          Limit        Run B
=============================== ============ ============
Setup slack, slow / fast        >= 0         +22.9 / +216.9 ps
Hold slack, slow / fast         >= 0         +18.0 / +3.9 ps
Shift setup slack, slow         >= 0         +3,578 ps
Clock latency, slow             --           301 ps
Clock skew                      --           31 ps
Port register skew              30 ps        18 ps
Clock slew, typical             60 ps        38.7 ps
Utilization after routing       --           58.8%
Placed cells                    --           34,615
Power, workload                 --           29.6 mW
Static IR drop                  1.0%         0.67%
DRC, routing violations         0            0, 0
LVS, equivalence, crossings     pass         pass
Coverage, lines / branches      90%          100% / 100%
=============================== ============ ============

The flow repaired hold at both corners with a 10 ps margin, and the fast
corner's hold slack of 3.9 ps is the margin that is left.

Run C is the ECO on Run B's routed database. It buffered ``scan_in[7]``,
found 19 slew misses with a 20% margin on the sign-off parasitics, resized
4 cells, added 16 buffers and 2 hold cells, and rerouted the 42 nets that
these touched::

    [INFO FLW-0080] 1 input ports given a buffer
    [INFO RSZ-0034] Found 19 slew violations.
    [INFO FLW-0081] 23 cells changed, 42 nets rerouted

The router still visits the whole block, so the ECO's detailed routing took
55 minutes, from 887 violations after the first pass to 0 after the
seventh. Sign-off of Run C passed every check::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS rsc_part: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

=============================== ============ ============ ============
Figure                          Limit        Run B        Run C
=============================== ============ ============ ============
Setup slack, slow               >= 0         +22.9 ps     +22.6 ps
Hold slack, fast                >= 0         +3.9 ps      +4.7 ps
Slew misses, slow corner        0            51           0
Ports without a buffer          0            1            0
Placed cells                    --           34,615       34,634
Sign-off                        PASS         FAIL         PASS
=============================== ============ ============ ============

The figures of Run C are recorded in runs/signoff.csv. The project's own
checks on Run C gave 0.3% SLVT cells, the outline of the specification and
58.87% utilization, which is listed as open, and the scan shift passed on
all 12 chains. The top's views of the partition were written from Run B,
which differs from Run C only in the 23 cells of the ECO.
