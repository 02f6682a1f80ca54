.. ============================================================================
.. r05_top_route.rst : top clock tree, routing and sign-off
.. ============================================================================

========================================
R05 Top clock tree, routing and sign-off
========================================

The top was built on the views of the routed partition (R04B), written one
corner per session from its SDC without driving cells, and taken through
its own clock tree, routing, fill and GDS (``make top-final``). Four runs
decided something.

Run A used the views of the placed partition to try the clock scripts
early. Its partition clock pin had 1,044 fF, the lumped load of every
register, so the tree to the eight pins came out at 1,610 ps, and the
first delay loop for ``clk_cfg`` put in 510 buffers (12.5 ns) because the
delay of its first buffer read as under 3 ps::

    [INFO FLW-0055] clk_cfg: 510 delay buffers, mean arrival 12523.5 ps, target 1765.1 ps

The balance now sizes each group of delay buffers from the delay measured
so far, takes buffers out again when it overshoots, and stops within half
a buffer (12 ps). Run A's global routing also stopped with 246 gcells over,
all in the north channel beside the channel stages, with its 8,141 hold
buffers, most of them on scan paths.

Run B used the routed partition's views. Its scan chains followed the
partition's order, horizontal bands cut into equal pieces, which on the
strip sent each chain west and east across the whole die and ended most
chains far from their ports on the east edge. After the tree the worst
setup path was a chain's end at its port, and hold repair put in 6,314
buffers::

    final | ... | -681.402 | ... | scan_out[100]
    final | ... | 6314 | ... | -53.018 | g_chan[7].u_chan_stage/fast_delta[4]$_DFF_P_/SI

On a strip the stitch script now deals the flops of a domain to its chains
in turn from west to east, and each chain runs west along the north half
and back along the south half, so it starts and ends by its ports and its
neighbours share a clock leaf.

Run C is the result. The tree drove the eight partition pins at 672.5 ps
(slow corner), and the top's registers were delayed by five buffers to the
partition pin latency plus the partition's register latency, with
``clk_cfg`` matched to them::

    [INFO FLW-0058] Partition clock pins at 672.5 ps, registers inside at 915.4 ps
    [INFO FLW-0053] Partition pins 672.5 ps, internal 242.9 ps, top clk_core registers
                    910.1 ps after 5 delay buffers, clk_cfg 912.2 ps after 29

Hold repair after the tree put in 5,749 cells (0.6% of area), most of
them on the partition pins. One setup path was left, the ``clk_ref``
chain's ``scan_in``, which the SDC then timed against ``clk_core``; the
SDC now times the ``clk_cfg`` and ``clk_ref`` chains on their own clocks.
Global routing had no overflow (M3 at 30%). Repair after global routing
ran for over 20 minutes on about 1,300 endpoints without moving the worst
slack (-793 ps, still on that ``scan_in``), and was stopped; Run D skips
it and goes to detailed routing from the tree's repair.

The worst paths of Run C after the tree, timed with the committed func SDC
at the slow corner on placement parasitics, are listed below. The total
was -2,540 ps::

    u_slot_sync/pace_fraction[11]$_SDFF_PN0_/D      1881.04 2011.60 -130.56 (VIOLATED)
    u_part7/llc_rpt_valid (rsc_part)                1564.63 1673.11 -108.47 (VIOLATED)
    g_chan[1].u_chan_stage/ctl_req_wdata[17]$_DFF_P_/D 1988.91 2039.78 -50.87 (VIOLATED)
    u_part7/llc_req_valid (rsc_part)                1622.92 1666.99  -44.07 (VIOLATED)

The ``llc_rpt_valid`` and ``llc_req_valid`` pins are the partition's own
worst inputs, on which it keeps only 22.6 ps, and the top adds its port
buffer, its channel wire and the hold cells on the partition pins. Those
hold cells follow from the clock balance: it places the top's registers at
the partition pin latency plus 242.9 ps, the register latency from the
flow's own extraction of the partition, while sign-off extracts 301 ps.
The top's registers, and with them the port budgets, therefore stand about
58 ps early against the partition's registers, and every partition input
needs that much more hold delay than inside the partition. The balance
should read the partition latency that sign-off measures. The ``ctl_`` bus reaches the channel stages of
``u_part0`` to ``u_part2`` from the top logic at the east end, about
850 um away.

Run D went from Run C's tree to GDS. Detailed routing took about an hour
on 8 threads, from 3,893 violations after the first pass to 0. The GDS
merge needed the partition's layout, which the top's configuration now
names. ``signoff run signoff/rsc_top.toml`` on Run D failed on slack,
electrical and IR drop::

    fail setup/func/SS: -0.52141 ns, u_rst_sync_core/rst_out_n$_DFF_PN0_/QN to
         g_chan[0].u_chan_stage/rsp_valid$_SDFF_PN0_/D; 106 of 10811 endpoints miss
    fail hold/func/FF: -0.21762 ns, u_ue_log/totals[5][9]$_SDFFCE_PN0P_/QN to
         u_fast_count/delta[10]$_DFF_P_/SI; 603 of 10791 endpoints miss
    fail hold/shift/SS: -0.83761 ns, u_time_base/slot_gray[2]$_DFFE_PP_/QN to
         u_slot_sync/u_sync/stage1[2]$_DFF_P_/D
    fail slew/func/SS: 266 pins over; worst u_ue_log/place15748/A 0.6176 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[103]
    fail drop/VDD: 9.5546 % (at most 1.5), 66.9 mV

The clock check failed too, on the skew of the port registers (122 ps at
the slow corner against 55.6 ps, at the scan chain ends in
``u_fast_count``) and on 8 channel-stage clock pins at 80 ps of slew
against 60 ps at the typical corner. DRC found no violation beyond the 20
rules that stock blocks break (264 of 1,316 windows), routing had no
violation, and LVS, equivalence, the RTL proofs, crossings, gatesim,
coverage, mutants and the partition's level all passed. The workload
power with the eight partitions is 243.9 mW.

The causes, in order of size, and the fixes that follow:

* The synchronized core reset leaves ``u_rst_sync_core`` at the east end
  and reaches the channel stage of ``u_part0`` about 850 um away in one
  cycle. It needs a register stage in the channel, as the response bus
  has, or its own distribution tree.
* In shift all three clocks are timed as one, and the ``clk_ref`` tree
  (about 260 ps) was not balanced to ``clk_core`` (about 910 ps), so the
  synchronizer inputs miss hold by up to 838 ps. The balance step must
  also delay ``clk_ref``.
* The slew misses and the unbuffered ``scan_in[103]`` are left from the
  skipped repair after global routing. The ECO stage that closed the
  partition serves the top as well.
* The drop of 9.55% is six times the top's share. The M7 to M9 straps and
  the 44 supply points have not been sized from an IR run, and the worst
  point lies at the clock tree in the north channel near the middle of the
  strip.

The project's own checks on Run D are listed below.

============================== ============ ==============================
Check                          Limit        Run D
============================== ============ ==============================
Scan shift, 104 chains         pass         pass, 47,580 flops, longest 475
SLVT share                     25%          0.2% (48 of 27,600)
Outline                        932.256 x    932.256 x 130.140 um
                               130.140 um
Flat timing, func slow         >= 0         setup -521.4 ps, hold -47.4 ps
Flat timing, shift fast        >= 0         setup +1,075.1 ps, hold -638.6 ps
Partition clock pins, slow     equal        681 to 697 ps
Partition register means       55.6 ps      933 to 951 ps, 17 ps apart
Top register mean              55.6 ps      970 ps, +27 ps from partitions
clk_cfg against clk_core, top  55.6 ps      -57 ps slow, -125 ps fast
============================== ============ ==============================

The balanced partition tree met its aim: the eight partition pins lie
within 16 ps of each other across 800 um of strip. The top's own register
tree spreads from 885 to 1,093 ps, and the flat check fails on ``clk_cfg``
at both corners. The flat sessions of two mode and corner pairs were run
again after a first attempt, started side by side, overwrote each other's
working files.
