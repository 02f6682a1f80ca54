.. ============================================================================
.. floorplan.rst : floorplan, clocking and power of Friarbird-RSC
.. ============================================================================

========================================
Friarbird-RSC floorplan, clock and power
========================================

1. Strip
========

The block fills a strip of about 7:1 between the north and south eDRAM
columns of the slice. The eight partitions sit in one row, ``u_part0`` at the
west end, and the top logic stands in a region at the east end, where the
AXI4-Lite port, the clocks, the resets and the top's scan ports enter. The
partitions are placed as hard macros at the top level, and everything else
at the top (port buffers, the east-west buses and the top logic) stands in
the channels and in the east region.

Each ``bank_`` and ``llc_`` pin of the top lies on the north or south die
edge directly above or below the partition pin that it feeds, and each such
connection crosses only its channel. Sections 2 to 4 give the plan's
estimates, from which the floorplan scripts were written. The scripts size
every region from the measured netlist, and the measured outline at RTL
freeze is listed below.

================================ ================ ===================================
Region                           Size (um)        Basis
================================ ================ ===================================
Partition                        107.892 x 110.16 Synthesized netlist at 53%
Channel between partitions       4.86             Partition pitch rounded to 0.432 um
North and south channels         10               At most 10 um by requirement
Top region, east end             30 x 130.14      Plan
Die                              932.256 x 130.14 Specification, section 14
================================ ================ ===================================

The plan's estimate was 830 x 117 um. The measured partition is larger
than the estimate because the synthesized partition has 29,041 cells
against the planned 22,000, and the die grows with it to 7.16:1.

2. Partition outline
====================

The plan estimates 4,900 um2 of standard cells and macros per partition. The
macros take 1,796 um2 of it, as computed below, which leaves 3,104 um2 for
about 22,000 instances (0.14 um2 each).

================ ===== ================ ============
Macro            Count Size (um)        Area (um2)
================ ===== ================ ============
fakeram7_128x64  4     16.72 x 21.6     1,444.6
fakeram7_256x32  1     8.36 x 42.0      351.1
Total            5                      1,795.7
================ ===== ================ ============

At the required 53% utilization the partition needs 4,900 / 0.53 = 9,245 um2.
A width of 95.04 um (1,760 sites of 0.054 um) and a height of 97.2 um (360
rows of 0.27 um) give 9,238 um2 and 53.0%. The outline is an estimate. The
measured cell area of the first synthesis replaces the 4,900 um2, and the
width is then recomputed at the same height and utilization.

The 53% is the share of the core that the synthesized netlist fills once
scan flops, port buffers, taps and macros are counted, at the floorplan and
before the clock tree and hold repair. The project's floorplan check holds
the placed partition to it within 1.5 points. The outline was fixed at RTL
freeze ("Friarbird-RSC specification", section 14), so a later netlist
change shows as a different utilization at placement. The clock tree, hold
repair and timing repair add cells after that, and the routed figure is
reported beside the target in the run records. The utilization of each
run is given below.

====== ================== =========== ========= =================================
Run    Placed (check)     Routed      Hold      Note
                                      buffers
====== ================== =========== ========= =================================
R04C   51.9% (R02D)       58.87%      3,969     Scan chains stitched by location
R06B   52.04%             56.85%      1,612     Scan chains in clock-tree order
====== ================== =========== ========= =================================

In run R04C most of the hold buffers sat on scan paths. The chains were
stitched by location before the clock tree existed, so 4,048 of the scan
hops joined flip-flops on different clock leaves, where the early and late
derates of the unshared clock paths take the hold slack away, and nearly
every such hop needed a delay cell. The flow now reorders each chain along
the built tree after clock tree synthesis, keeping each chain's flip-flops
and its first and last one. That left 868 hops across leaves, and hold
repair found 1,317 endpoints and inserted 1,534 cells instead of 3,754 and
3,844 on the same placement (run R06A, clock tree stage, on the outline
that was derived again at 53% before it was fixed). The remaining ones
are mostly port inputs, whose minimum input delay is taken at the mean clock
arrival, and SRAM inputs, which need 50 ps of hold time.

3. Macro placement
==================

The four class-map macros stand in two columns at the west and east sides of
the partition, vertically centred, with their pins facing the centre where
``class_update`` and the walkers sit. The pins of both macro types are on the
left edge on M4, so the western column is mirrored about the vertical axis.
The log SRAM stands beside the eastern column, back to back with it, and its
pins face the east edge. Its traffic is one registered write per correction
and rare software reads. It gives up the central position to keep all
class-map pins facing the update pipeline. Its nets run north in the gap to the
east edge, to ``corr_log`` and ``part_regs`` beside the ``ctl_`` pins.

The macro positions on the estimated outline are listed below (lower-left
corner, origin at the partition's lower-left corner). The floorplan script
snaps them to the site grid and the rows, and finds the macros by their
master name.

================ ======== ========== ============ ==============================
Macro            Sub-bank Position   Orientation  Pins face
================ ======== ========== ============ ==============================
fakeram7_128x64  0        2.2, 49.7  MY           East, to the centre
fakeram7_128x64  2        2.2, 25.9  MY           East, to the centre
fakeram7_128x64  1        63.5, 49.7 R0           West, to the centre
fakeram7_128x64  3        63.5, 25.9 R0           West, to the centre
fakeram7_256x32  Log      82.4, 27.5 MY           East, 4.3 um gap to the edge
================ ======== ========== ============ ==============================

Each column is 2 x 21.6 + 2.2 = 45.4 um high and spans 25.9 to 71.3 um, which
leaves bands of 25.9 um at the north and south edges for the port registers.
A halo of 2.2 um around each macro keeps standard cells away from the pin
edges. The centre, about 40 um wide between the halos, holds the demand
queue, the scheduler, the patrol and the update pipeline on the north-south
data path.

4. Pins
=======

4.1 Partition pins
------------------

Each partition has sub-banks 0 and 1 and the demand request on its north
edge, and sub-banks 2 and 3 with the read response and the ECC report on its
south edge. The interface to the top sits at the east end of each edge, next
to the channel buses. The pin groups are listed below, from west to east
along each edge.

====== ======================================================= =====
Edge   Group                                                   Pins
====== ======================================================= =====
North  Sub-bank 0 (command 161, read data 145)                 306
North  Sub-bank 1                                              306
North  ``llc_req_*``                                           169
North  ``ctl_req_*``, ``ctl_slot``                             63
North  ``evt_rsp_*``                                           36
North  ``clk_core``, ``rst_core_n``                            2
North  Total                                                   882
South  Sub-bank 2                                              306
South  Sub-bank 3                                              306
South  ``llc_rsp_*``                                           151
South  ``llc_rpt_*``                                           25
South  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   26
South  ``evt_fast_*``, ``evt_ue_pending``, ``evt_ovf_pending`` 10
South  Total                                                   824
====== ======================================================= =====

The pins use the two vertical layers that the partition owns, M3 and M5,
with one pin on every second track of each layer. The capacity of one edge,
from the pitches of the ASAP7 technology LEF, is derived below for the
estimated 95.04 um edge less 1 um at each corner.

===== ========== =========== ============ =================
Layer Pitch (um) Tracks      Pin slots    Use
===== ========== =========== ============ =================
M3    0.036      2,584       1,292        Signal pins
M5    0.048      1,938       969          Signal pins
Both                         2,261        North 39%, south 36%
===== ========== =========== ============ =================

M5 alone would be 91% full on the north edge, so both layers are needed. The
sub-bank groups spread over about 32 um each, and the top's port nets cross
the channel to them on M5.

4.2 Top pins
------------

The top's ``bank_`` and ``llc_`` pins repeat the partition groups on the die
edge, 781 per partition on the north edge, and 612 bank, 176 LLC and 24 scan
pins per partition on the south edge. They use M3, M5 and M7.
``clk_core`` stands on the north edge over the gap between ``u_part3`` and
``u_part4``, on M5 (section 6). The east edge carries 111 AXI4-Lite pins
with ``cfg_irq``, ``clk_cfg``, ``clk_ref``, the three resets, ``scan_en``,
``test_mode`` and the top's 8 scan chains, 134 pins on the
horizontal layers M4 and M6 along 117 um, where they take less than 10% of
the tracks.

5. Channels
===========

The channels hold the top's port buffers, the east-west buses with their
register stages, and the clock and reset distribution. Buses run on M4 and
M6, and port nets cross on M5. A 10 um channel has 208 tracks on M4 and 156
on M6, 364 in all. Scan data does not run along the channels.

The channel contents are listed below.

======= ============================================================= ===== =====
Channel Content                                                       Wires Fill
======= ============================================================= ===== =====
North   ``ctl_`` bus: 62 common and 8 ``ctl_req_valid``               70
North   Response bus, OR-merged beside each partition                 36
North   ``rst_core_n`` and the ``clk_core`` tree to the partitions    2
North   Total                                                         108   30%
South   ``evt_fast_*``: 8 per partition                               64
South   ``evt_ue_pending`` and ``evt_ovf_pending``                    16
South   ``scan_en`` and ``test_mode``                                 2
South   Total                                                         82    23%
======= ============================================================= ===== =====

The response bus crosses eight OR stages and about 850 um of channel on
its way to the top logic. The placed top showed 5 ps of slack on it (run
R03B), so the stage beside ``u_part3`` registers the bus and each half gets
a full cycle. A register access then takes one more cycle, well inside the
bridge's 64-cycle limit.

The plan counted 72 wires in the south channel. The overflow level
``evt_ovf_pending`` added since then brings it to 80 signal wires. Vias of the
port buffers and the power straps take part of M4 and M6, and about half of
the raw tracks are counted as usable (estimate), which still leaves each
channel below 60% full.

Each partition edge adds about 800 port buffers (BUFx2_ASAP7_75t_R, 0.073
um2 each) to its channel, 57 um2 in a segment of about 1,000 um2.

6. Clocking
===========

``clk_core`` enters on the north edge, on M5, over the gap between
``u_part3`` and ``u_part4`` in the middle of the strip. A trunk from the
east edge would reach the partitions' clock pins over a spread of about
700 um, about 0.5 ns of skew at SS, more than the 445 ps bank budget can
absorb (design review, finding R12). The first routed top (run R05D) took
the trunk along the north channel from the east edge to the middle instead.
That trunk was about 300 ps of the 681 ps from the pin to the partitions'
clock pins. Because it is not shared with the partitions' port paths, the
5% on-chip variation of sign-off applies to it twice on every path that is
timed against a partition's clock pin, and it took about 30 ps of each port
budget. The requirements place only the ``cfg_`` port and ``clk_ref`` on the
east edge, so the core clock pin moved to the middle of the north edge and
the trunk went away. ``clk_cfg`` is the clock of the AXI4-Lite port and
stays on the east edge with ``clk_ref``. Because ``clk_cfg`` is timed with
``clk_core`` as synchronous, the chip must deliver the two edges to pins
about 480 um apart within the skew that the integration notes give.

From the pin, a balanced tree drives the eight partition clock pins with
equal latency. The top's own ``clk_core`` registers stand in nine segments:
the channels beside each partition (its channel stage, port registers and
repeater) and the east region. Each partition's north and south channels
have a root buffer each, at the middle of their registers, and the east
region has one; the tree builder makes a local tree from each root. After
the tree is built, each root is fed from the partition tree's leaf net at
that partition through a chain of delay buffers beside the root, a south
channel's through BUFx12f repeaters down the row gap, and the chains are
sized so that the mean register arrival of each root equals the partition
pin latency plus the partition's internal register latency. The port budgets
count from the mean arrival at the port registers, so this balance lets the
partition budgets be derived from those of the top. ``clk_cfg`` gets a root
delay chain matched to the top's ``clk_core`` registers, because the two
clocks are timed as synchronous, and ``clk_ref`` is matched the same way,
because the three clocks are timed as one in test ("Friarbird-RSC
specification", section 2.3). Both are matched to the east region's
registers where those stand later than the partitions' with a one-buffer
chain. The flat timing script reports the skew between them. The SRAM clock
pins join the register tree of their partition.

Every clock wire longer than 50 um is repeated with BUFx12f, the east
region's feed included: its chain starts at a node of the partition tree
about 220 um west of the region, and unrepeated that wire took 135 ps (FF)
to 158 ps (SS) in sign-off's extraction, far above the placement estimate
that the chains are sized on, so the east region's registers stood about
140 ps behind ``clk_ref`` at FF (run R08). The local trees are built with
clusters of at most 16 sinks and 25 um. With one root per segment at mid
height between its north and south channels, the tree builder placed the
south channel's leaf buffer at mid height as well, and that leaf net ran
72 um down the row gap: its clock pins saw 91 ps at TT against the 60 ps
limit with the builder's own clusters (20 sinks, 50 um; run R08) and
78.5 ps with the smaller ones (run R09C). The south channels have had a
root of their own since run R10.

The partition's internal register latency is the mean latency from its
``clk_core`` pin to its registers in its own routed database, extracted by
the sign-off command one corner at a time, without a driving cell on the
clock pin. The partition's sign-off report gives a larger figure (301 ps at
SS in run R04C) because its constraints drive ``clk_core`` through a
BUFx2, whose delay the top's tree replaces. Without it, the same
extraction gives 243.2 ps at SS and 157.3 ps at FF, and the routed top of
run R05D showed 252 ps from the partition pin to the registers in flat
timing.

7. Port budgets
===============

The partition budgets are the top budgets plus two allowances, each 40 ps,
taken from flat timing of the routed top (run R09C) against the
partition's own timing of the same paths:

- The top's port buffer and channel wire to the partition pin: 34.9 ps at
  SS on the longest ``llc_`` input.
- The clock: the top's ports count from the strip's mean register arrival,
  so the 5% on-chip variation of the top's tree to the partition pin and
  the partition's offset from that mean (up to 12 ps at SS) fall on the
  partition's port paths, and the partition's own timing does not see
  them. The partition's worst ``llc_`` path had +8.1 ps alone and -24.2 ps
  in flat timing, 32.3 ps apart with a 40 ps wire allowance in both.

Until run R10 the budgets held the wire allowance only, as an estimate.
For hold, the same terms put a path 26.6 ps below its own slack at FF
(+18.2 ps alone, -8.4 ps flat, into ``u_part1``), so ``bank_`` and ``llc_``
inputs may change 30 ps before the partition's mean clock edge. The
``ctl_`` and ``evt_`` paths are registered at both ends and have no latency
requirement. Each side gets half of the core period, and a channel
register stage is added where the placed distance needs it.

=================== =========== =========== ================================
Port group          Top         Partition   Basis
=================== =========== =========== ================================
``bank_``           445 ps      525 ps      Top plus 40 wire plus 40 clock
``llc_``            555 ps      635 ps      Top plus 40 wire plus 40 clock
Input hold          0 ps        -30 ps      ``bank_``, ``llc_``: the clock
``cfg_``            1.2 ns      n/a         Top only, on ``clk_cfg``
``ctl_``, ``evt_``  n/a         555 ps      Half period, registered both ends
``rst_core_n``      n/a         555 ps      Synchronous, as ``ctl_``
Scan ports          5 ns        5 ns        Half of the 10 ns shift period
=================== =========== =========== ================================

With a 525 ps budget and 33 ps of setup uncertainty, a partition ``bank_``
path has 553 ps inside the partition, and the port registers stand in the
north and south bands next to their pins.

The scan inputs keep a hold budget of 0 in the partition. Their paths
are closed at the top instead: the hold round of the top's ECO stage gives
the partitions' clock pins 10 ps more hold uncertainty than the SDC's 8 ps.
The partition views read input hold up to 10.4 ps better than flat timing
at FF (run R13), because their checks are written with an ideal edge at the
partition's clock pin. Without the extra margin, flat timing of run R12
missed by 5.2 ps on nine scan chain heads inside the partitions.

8. Layers and power
===================

The layers of each level are listed below.

========== ============ ================ ====================================
Level      Signal       Power            Supply pins
========== ============ ================ ====================================
rsc_part   M1 to M6     M1, M2, M5, M6   M6
rsc_top    M1 to M7     M1 to M9         M9, joined through M7 to the M6 pins
========== ============ ================ ====================================

The static IR-drop limit of 2.5% per rail is divided between the levels,
because their drops add. A partition may drop 1.0% from its M6 supply pins,
and the top grid 1.5% from its supply points to the partition pins. The
drop is computed at the typical corner (0.7 V, so 1.5% is 10.5 mV) with the
workload run's activity and 1.5 mW for each SRAM macro, which is 7.5 mW per
partition and 60 mW for the block.

8.1 Power grid
--------------

The partition grid has M1 and M2 rails on every row, M5 pairs (0.12 um,
0.072 um apart) every 2.7 um and M6 pairs (0.288 um) every 5.4 um, which
are its supply pins. The M5 pairs stop half way into the row keep-out
around each SRAM, and over the SRAMs a pair every 2.7 um joins their M4
rails to M6. With M5 pairs every 5.4 um, a row that ends against an SRAM's
keep-out stood up to 5.2 um from its last via to M5 and was fed from one
end; a clock buffer at such a row end dropped 7.41 mV on VSS against the
partition's 7.0 mV (run R08). At 2.7 um the worst drop is 1.70 mV on VDD
and 1.68 mV on VSS (run R09B), and M5 carries 17% of the partition's wire.

The top grid is laid out for the partitions' current.

Each partition draws 29.6 mW, or 42.3 mA on each rail. Sign-off sees a
partition through its abstract and joins that current to the middle of
each of its 21 M6 supply pins, so about 2 mA per pin enters the top grid
on the partition's vertical midline. The top's own cells draw about 7 mW
in the channels and the east region. The grid is therefore laid out from
the partition midlines and pin rows, and every strap pitch below is a
fraction of the partition pitch, so that all eight midlines see the same
grid.

The straps of the top grid are listed below. Pitches are those of a VSS and
VDD pair, and every pair starts with VSS on its west or south side.

===== ========== ============ ================== =====================================================
Layer Width (um) Spacing (um) Pitch (um)         Position
===== ========== ============ ================== =====================================================
M1    0.018      --           0.54               Row rails
M2    0.018      --           0.54               Row rails
M5    0.12       0.072        partition / 12     Channels and east region, one pair centred in each gap
M6    0.288      0.096        5.4                Channels and east region
M7    0.544      0.128        partition / 8      One pair centred on each midline
M8    1.6        1.0          5.4                One pair centred on each pin pair
M9    2.0        1.0          partition / 18     VSS and VDD either side of each midline
===== ========== ============ ================== =====================================================

The rows in the gap between two partitions are about 3 um wide and reach
M5 only where a pair crosses the gap. With M5 pairs every 10.8 um, three
gaps had none, and the rows of the gap east of ``u_part7`` were fed from
the east region's first pair, 8.4 um away; with four BUFx24 leaf buffers
and a delay chain at their west end they dropped 15.1 mV on VSS against
the top's 10.5 mV (run R10). The M5 pitch is now a twelfth of the
partition pitch (9.396 um), with one pair centred in every gap.

The sizes follow the path of the partition current, at 0.4 ohm a square on
M6 to M9 and 6.3 to 8.2 ohm a cut.

* M7. The pair on the midline takes each pin's current within 0.34 um of
  the point where it enters. With the pairs placed without regard to the
  midline, the current ran along the 0.288 um pins to the next strap.
  Eight pairs per partition pitch leave about 91% of M7 to signals.
* M8. A pair over every pin pair brings the current to M8 within a strap
  width of the pin. One pair every 21.6 um made the current run up to
  11 um along a 0.544 um M7 strap first. M8 carries no signals.
* M9. The rule deck limits M9 to 2.0 um, so both rails alternate in
  2.0 um straps 1.0 um apart, which covers 64% of the layer. A VSS and a
  VDD strap stand on either side of every midline, so the partition current
  reaches M9 next to where it enters.
* M5 and M6 stay sparse in the channels, because the channels carry the
  buses on M4 and M6 and the port nets cross them on M5. Their straps stop
  half way into the 1 um row keep-out around each partition, so the outer
  rail of the first row beside a partition keeps its vias to M5.

The via arrays from M6 to M7 are set to a cut pitch of 0.078 um and those
from M8 to M9 to 0.114 um, because the default arrays break the deck's V6
and V8 spacing rules.

8.2 Supply points
-----------------

The slice feeds the block through a micro-bump array over the strip. The
bumps have 12 um pads on a grid of a quarter of the partition pitch
(28.296 um) by a sixth of the die height (21.69 um), and VDD and VSS
alternate along every row and column. A column stands on each partition
midline, so each partition has three bumps of each rail directly over the
straps that carry its current, and the nearest bump of the same rail is
35.7 um away on the diagonal. The pitch is about twice the pad, as in
usual fine-pitch micro-bump arrays, and at 2.0 W/mm2 an average bump carries
3.6 mA.

A bump is modelled in the drop analysis by three points 4 um apart in y on
each M9 strap of its rail under its pad, 576 points per rail. The points
are derived from the partition pitch, the die height and the M9 straps of
the floorplan database by ``make top-supply-points``, which fails when the
sign-off configuration holds other points.

The top grid's drop, estimated on the placed top (run R07A), is listed
below for this grid and for the grid of run R05D, whose 1.6 um M9 straps
stood 43.2 um apart with two supply points each. The estimate has no
clock tree yet.

====== ================ ================= ================
Rail   R05D sign-off    R05D grid, R07A   New grid, R07A
====== ================ ================= ================
VDD    9.55% (66.9 mV)  8.35% (58.5 mV)   0.47% (3.3 mV)
VSS    7.63% (53.4 mV)  7.61% (53.3 mV)   0.55% (3.9 mV)
====== ================ ================= ================

9. Cells and scan
=================

SLVT cells are at most 25% of the instances at each level, counted by a
project script. Flip-flops and clock buffers use LVT.

Scan chains are stitched per clock domain, at most about 600 flip-flops each,
and shift at 100 MHz. A partition has 12 chains on ``clk_core``, room for
7,200 flip-flops. The top has 8 chains, divided among ``clk_core``,
``clk_cfg`` and ``clk_ref`` in proportion to their flip-flop counts after
synthesis. One load of a 600-flip-flop chain takes 6 us.
