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
