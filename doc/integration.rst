.. ============================================================================
.. integration.rst : datasheet for the LLC slice integrator
.. ============================================================================

===================================
Friarbird-RSC integration datasheet
===================================

1. Design
=========

``rsc_top`` is the refresh and scrub controller of one LLC slice. It is
placed as one hard block in the strip between the north and south eDRAM
columns of the slice, and it drives the commands of the slice's 32 eDRAM
sub-banks. It contains eight hardened partitions ``rsc_part`` in one row,
``u_part0`` at the west end, and the top logic at the east end. Its ports
and registers are specified in "Friarbird-RSC interface".

The partition views of this release are written from the ECO database of
run B15P and the top views from the ECO database of run B15T, after the
hold round of the top's ECO stage. The sign-off state of each level is
given in the README and in the release notes. Figures that rest on the
SRAM macros, which have a typical view only, are estimates.

2. Hand-off views
=================

2.1 Views
---------

``make views`` writes the views of both levels from the final database of
each level and the parasitics that sign-off extracted from it. The views of
``rsc_top`` are listed below. The ``rsc_part`` views have the same form and
are written first, because the top's timing views read the partition's
netlist and its constraints read the partition's Liberty views.

============ ================================ ========= ===================================
View         File                             Kept in   Content
============ ================================ ========= ===================================
GDS          ``rsc_top.gds``                  build     Whole block, partitions merged
LEF abstract ``rsc_top.lef``                  views     Outline, pins, obstructions
Liberty      ``rsc_top_{slow,typ,fast}.lib``  views     Port timing, one corner each, late
Liberty      ``rsc_top_*_early.lib``          views     The same with early clock-to-output
Pin order    ``rsc_top_pins.txt``             views     Edge, layer, order and offset
Netlist      ``rsc_top.v``                    build     Verilog, partitions as instances
SPEF         ``rsc_top_{slow,typ,fast}.spef`` build     Sign-off extraction, SS, TT and FF
SDC          ``rsc_top_{func,shift}.sdc``     build     Constraints of each mode
============ ================================ ========= ===================================

Files kept in ``views`` are committed under ``views/rsc_top`` and
``views/rsc_part``, and the first line of each names the make target that
wrote it (``make views-top`` or ``make views-part``). The others are
written to ``build/views`` together with ``source.txt``, which gives the
database and parasitics that each set came from and a checksum of every
file. The netlist, SPEF and SDC name nets and instances alike, so the block
can be timed flat from the ``rsc_top`` and ``rsc_part`` netlists with each
partition's SPEF read under its instance name.

2.2 Source runs
---------------

The sources of the delivered views are listed below.

========= ================================== ================================= ================
Level     Database                           Parasitics                        Written by
========= ================================== ================================= ================
rsc_part  ECO stage of B15P                  Sign-off extraction of that stage ``views-part``
rsc_top   ECO hold round of B15T             Sign-off extraction of that stage ``views-top``
========= ================================== ================================= ================

The sign-off configuration of each level lists the committed views under
``[[rebuilt]]``, so that its sign-off run shows whether they equal the
views built again from the database that it judges.

2.3 How the views are written
-----------------------------

Each Liberty view is written by ``write_timing_model`` in a session with
only its own corner loaded, from the flow's SDC of that database. The
partition's session is an OpenROAD session on its database. The top's is
an OpenSTA session on the flat netlist: the top's netlist with each
partition's netlist inside and the sign-off SPEF of both levels, each
partition's read under its instance name. Its arcs therefore carry the
partitions' paths as wired, with the slew that the top's wiring gives the
partitions' pins. Three kinds of command are left out of the SDC:

* driving cells, which would be counted into every arc, the clock's too,
* derates, which ``write_timing_model`` sets aside in any case (they are
  added to the written views as described below),
* ``set_max_delay`` on a port (``scan_en``, ``test_mode`` and the resets at
  the top), which would give the port an arc without the setup time of its
  register.

The clocks are propagated from an ideal edge at the clock pin, and every
input switches with an ideal edge. Before the view is written, the session
requires every driver with a load to carry the sign-off parasitics.

``write_timing_model`` gives each clock-to-output arc one value, from the
latest arrival at the output. The same session then writes the earliest
and the latest arrival at each output, per clock edge and transition, and
``flow/views/early_view.py`` writes the early view of the corner: the late
view with each clock-to-output table moved earlier by the difference of
the two arrivals. Its checks and clock tree paths are those of the late
view. Its library is named ``rsc_top_early`` (``rsc_part_early``), and its
cell keeps the block's name. The slice reads the late view for the
maximum analysis and the early view for the minimum analysis of each
corner, in OpenSTA with ``read_liberty -max`` and ``read_liberty -min``.

The block is signed off with 5% on-chip variation on its cells and wires
and 10% on its SRAMs, which ``write_timing_model`` leaves out. Each corner's
late and early view is therefore moved by what the level's derates make of
its port arcs. ``scripts/port_timing.tcl`` times every port arc flat from
the sign-off netlists and extraction, once with the on-chip variation
section of the level's SDC and once without, and
``flow/views/derate_view.py`` adds the difference to each input setup and
hold check and to each clock-to-output table, using the latest arrival for
the late view and the earliest for the early view. The views therefore
hold the block's own on-chip variation on its internal clock and data
paths, and their title line says so.

The SDC of each mode is written from the committed constraints with the
slow and fast corners loaded. Its port delays refer to the register nearest
the mean clock arrival at both corners. Times are in ps and loads in fF.

3. Outline and pins
===================

3.1 Outline
-----------

The outline of each level is listed below. The origin is the lower-left
corner.

========= =============== =============== =====================================
Level     Width (um)      Height (um)     Source
========= =============== =============== =====================================
rsc_part  107.892         110.160         ``rsc_part.lef``, B15P
rsc_top   932.256         130.140         ``rsc_top.lef``, B15T
========= =============== =============== =====================================

3.2 Pin order view
------------------

The pin order view has one line for each signal pin with its edge (N, S, E
or W), name, layer, rank along the edge and the offset of its centre. Ranks
and offsets run from west to east on the north and south edges and from
south to north on the east and west edges, and offsets are measured from the
lower-left corner. Supply pins are not listed.

3.3 Pins per edge
-----------------

The signal pins of each edge are counted below by layer, from the pin
order views of B15P and B15T (``scripts/view_figures.py``). The west edges
have no pins.

========= ====== ========= ========= ========= ========= =========
Level     Edge   M3        M4        M5        M6        Total
========= ====== ========= ========= ========= ========= =========
rsc_part  North  441       --        441       --        882
rsc_part  South  412       --        412       --        824
rsc_top   North  3,120     --        3,129     --        6,249
rsc_top   South  3,248     --        3,248     --        6,496
rsc_top   East   --        67        --        67        134
========= ====== ========= ========= ========= ========= =========

3.4 Arrangement
---------------

Each top port of a partition's ``bank_``, ``llc_`` or ``scan_`` group lies
on the north or south edge straight across the channel from the partition
pin that it feeds, on that pin's layer. The north edge holds sub-banks 0
and 1 of each partition and its demand request, and the south edge holds
sub-banks 2 and 3, the read response, the ECC report and the partition's
scan chains. Partition ``p`` repeats the groups of ``u_part0`` with every
bus index moved to its own slice (sub-bank ``4p + s``, partition ``p``).
``clk_core`` enters on the north edge on M5, over the gap between
``u_part3`` and ``u_part4``.

The east edge carries the rest on M4 and M6, in three groups from north to
south: the AXI4-Lite port with ``cfg_irq``, then ``clk_cfg``, ``clk_ref``
and the three resets, then ``scan_en``, ``test_mode`` and the top's own
chains 96 to 103. The offsets of every pin are in the pin order view.

4. Clocks
=========

4.1 Clock pins
--------------

The clocks are listed below.

============ ========= ====== ====== ===================================================
Pin          Rate      Edge   Layer  Requirement
============ ========= ====== ====== ===================================================
clk_core     900 MHz   North  M5     Core clock, may pause or change frequency
clk_cfg      450 MHz   East   M4/M6  Divided from clk_core, rising edges aligned at the pins
clk_ref      100 MHz   East   M4/M6  Always-on oscillator, asynchronous to both
============ ========= ====== ====== ===================================================

In ``shift`` every clock runs at 10 ns from one source with aligned rising
edges, with ``scan_en`` and ``test_mode`` at 1. In ``func`` both are 0.

4.2 Latency
-----------

The port budgets count from the mean clock arrival at the port registers
("Friarbird-RSC floorplan, clock and power", section 6), so the slice must
deliver the arrays, the LLC pipeline and the configuration master at the
block's insertion delay. The mean arrival at the registers from an ideal
edge at each pin is listed below per corner.

====================== ============ ============ ============ =========================
Clock                  Slow (ps)    Typical (ps) Fast (ps)    Run
====================== ============ ============ ============ =========================
clk_core               585.8        449.4        373.1        B15T
clk_cfg                558.4        411.5        325.2        B15T
clk_ref                545.1        402.1        317.8        B15T
clk_core in rsc_part   249.8        187.4        152.9        B15P
====================== ============ ============ ============ =========================

The figures are printed by ``make timing-model-check`` and
``make timing-model-check-part``, which also give the range of the
arrivals. At the slow corner the top's ``clk_core`` registers, partitions
included, arrive between 433.2 and 672.1 ps, and the partition's own
registers between 127.3 and 302.1 ps after its pin. The arrivals are timed
with the sign-off derates, as the views are written. The partition's input port registers
are the early ones, clocked ahead of its tree's root. The Liberty views give the insertion delay of each clock pin as
its early and late clock tree paths.

4.3 clk_cfg phase
-----------------

``clk_cfg`` must reach its pin with each rising edge on a rising edge of
``clk_core`` at its pin. The block times the paths between the two clocks as
synchronous with one core period and no skew between the pins, so any skew
that the slice delivers between the pins is taken from those paths. Inside
the block the ``clk_cfg`` tree is balanced to the top's ``clk_core``
registers. The ``clk_core`` pin stands in the middle of the north edge and
the ``clk_cfg`` pin on the east edge, about 480 um apart, so the slice's
clock distribution must balance the two pins. The constraints allow 8 ps
of clock uncertainty for hold and 33 ps for setup between the two clocks,
and the skew between the pins, with the jitter, must stay within them.

4.4 clk_ref
-----------

``clk_ref`` is asynchronous to the other clocks in ``func`` and drives only
the time base. Its crossings pass two-flop synchronizers and are bounded
inside the block to one core period, so the slice needs no timing relation
between ``clk_ref`` and the other clocks. A ``BASE_INTERVAL`` access passes
a handshake to the ``clk_ref`` domain, so ``clk_ref`` must run for it to
complete. In test the three clocks are timed as one, and the skew between
the ``clk_ref`` and ``clk_core`` pins must stay within the same 8 ps of hold
uncertainty at the 10 ns shift period.

5. Port budgets
===============

The budgets of the specification are listed below. Each is the input or
output delay outside the block in ``func``, counted from the mean arrival of
its clock at the block's port registers. The minimum delay is 0 for every
group. Sign-off drives every input with a BUFx2_ASAP7_75t_R and loads the
outputs as listed.

============ ===================================== ========== ============ =========
Group        Ports                                 Clock      Budget       Load
============ ===================================== ========== ============ =========
``bank_``    Commands and read data, 32 sub-banks  clk_core   445 ps       2 fF
``llc_``     Requests, responses and ECC reports   clk_core   555 ps       4 fF
``cfg_``     AXI4-Lite slave and ``cfg_irq``       clk_cfg    1.2 ns       4 fF
``scan_``    Scan data of each chain               own clock  half period  4 fF
============ ===================================== ========== ============ =========

``cfg_irq`` is an active-high level from a flip-flop on ``clk_cfg``.
``scan_en`` and ``test_mode`` are static in ``func`` and change only
between shift cycles, and the block bounds their paths by half the 10 ns
shift period. The slice must do the same, because their Liberty arcs are
timed against one core period.

The worst Liberty arcs of each group at the slow and fast corners are
listed below, from the views of B15T as ``make signoff`` writes them at
commit c2b7310 (``scripts/view_figures.py``). The views hold the block's
on-chip variation (section 2.3). They count from an ideal
edge at the clock pin, so they include the insertion delay of section 4.2.
A negative setup lets the data arrive that long after the clock edge at
the pin. Clock to out is read at the group's load: the latest from the
late view, and the earliest from the early view.

================ ======= ============ ============ ============= =============
Group            View    Setup (ps)   Hold (ps)    Clock to out  Clock to out
                                                   late (ps)     early (ps)
================ ======= ============ ============ ============= =============
``bank_``        slow    -119.8       515.4        1012.6        647.6
``bank_``        fast    -116.4       331.8        586.4         398.6
``llc_``         slow    -139.9       516.5        853.5         671.5
``llc_``         fast    -126.4       331.7        514.2         410.1
``cfg_``         slow    -136.9       499.4        906.0         620.8
``cfg_``         fast    -123.7       299.1        510.8         355.4
================ ======= ============ ============ ============= =============

6. Accuracy of the timing views
===============================

``make timing-model-check`` times every port arc of the top twice at each
corner, once from its Liberty view and once flat from the signed-off
netlists of the top and the partitions with the sign-off SPEF of each. Both
sessions have ideal clock edges at the pins, the sign-off loads and inputs
that switch with an ideal edge. The flat session takes the on-chip
variation section of the level's SDC, as sign-off does, and the view
session takes no derate, as the slice applies none to the views' arcs. An
arc may lie 10 ps from flat timing. That is 2.2% of the 445 ps bank budget and a third of the 33 ps
setup uncertainty. ``make timing-model-check-part`` does the same for the
partition alone. Both read the late view for the maximum analysis and the
early view for the minimum analysis. The results for the views of B15P and
B15T, as ``make signoff`` writes them at commit c2b7310, are listed below.

========= ======= ====== ============ ============ ============ ============ ========
Level     Corner  Arcs   Setup (ps)   Hold (ps)    Late (ps)    Early (ps)   Result
========= ======= ====== ============ ============ ============ ============ ========
rsc_part  slow    6,808  0.0          0.0          3.9          0.0          pass
rsc_part  typical 6,808  0.0          0.0          4.7          0.0          pass
rsc_part  fast    6,808  0.0          0.0          5.3          0.0          pass
rsc_top   slow    51,475 0.0          0.0          4.1          0.0          pass
rsc_top   typical 51,475 0.0          0.0          5.0          0.0          pass
rsc_top   fast    51,475 0.0          0.0          5.9          0.0          pass
========= ======= ====== ============ ============ ============ ============ ========

Each column gives the largest difference of the view from flat timing, in
the direction that is optimistic for the slice. Input setup and hold agree
with flat timing within 0.1 ps at both levels. The clock-to-output arcs of
both views lie up to 5.9 ps below flat timing, the worst on the
partition's ``evt_ue_pending`` and the top's ``scan_out[96]``, because
the view takes the output's load table from the first arc of its driver, while flat timing uses the arc
that the path takes. That is optimistic for setup in the late view and
pessimistic for hold in the early view. The views have two further limits:

* The checks are scalars written at an ideal input edge, and the
  clock-to-output tables count from an ideal edge at the clock pin. A slice
  that drives the pins with a slower edge than the checks assume sees a
  difference that the check above does not measure (section 12).
* The resets have a setup arc, the recovery at the first synchronizer
  stage, and no hold arc. They may be released at any time, so the slice
  may leave them untimed.
* The views already hold the block's derates. A global derate of the slice
  also scales the block's clock-to-output arcs, which is pessimistic by 5%
  of those arcs. ``set_timing_derate -cell_delay -early 1.0`` and
  ``-late 1.0`` on the block's library cell remove that.

Both levels pass under the sign-off derates, so the slice can time the
block's ports from the views with no margin beyond its own: hold against the early view's clock-to-output
and the input hold arcs, and setup against the input setup and the late
view's clock-to-output. Flat timing of the block with the delivered
netlists and SPEF and the block's derates gives the same arcs within the
figures above.

7. Resets
=========

7.1 Reset pins
--------------

The resets enter on the east edge, are active low, and may be asserted
asynchronously. Each is released through a two-flop synchronizer. Its
clock must run while it is asserted, and it must be held for at least 8
cycles of that clock.

============ ========== ================================================
Pin          Clock      Logic reset
============ ========== ================================================
rst_core_n   clk_core   Partitions, core-side top logic, UE log, counts
rst_cfg_n    clk_cfg    AXI4-Lite slave and the clk_cfg registers
rst_ref_n    clk_ref    Time base and ``BASE_INTERVAL``
============ ========== ================================================

Each reset asserted alone has the behaviour given in "Friarbird-RSC
specification", section 9. No port accepts a transfer while the logic
behind it is in reset.

7.2 Release
-----------

The logic of each domain leaves reset 2 to 4 cycles of its clock after
its pin rises ("Friarbird-RSC interface", section 3.2). The core reset
reaches the partitions later, as listed below in cycles after the release
of its synchronizer ("Friarbird-RSC specification", section 2.2).

============================= ==============================
Logic                         Leaves reset
============================= ==============================
Core-side top logic           cycle 0
``u_part4`` to ``u_part7``    cycle 2
``u_part0`` to ``u_part3``    cycle 3
============================= ==============================

The LLC may treat a partition as out of reset from the first cycle in which
its ``llc_req_ready`` is 1.

7.3 Reset sequence
------------------

The three resets may be released in any order. After a core reset the eDRAM
contents are not retained and the class map holds every row at 1x. A
bring-up is as follows:

1. Release the three resets.
2. Wait for ``SWEEP_DONE`` in ``PART_STATUS`` of each partition.
3. Set ``BASE_INTERVAL`` and ``PACE_PERIOD`` if they differ from 64 us and
   900 MHz.
4. Load the retention profile through ``CM_INDEX`` and ``CM_DATA``.
5. Let the LLC write the arrays, then set ``PATROL_CTRL.EN`` of each
   partition.

A pause of ``clk_core`` loses no refresh slot while the pause and the
walkers' backlog when it starts together stay below 32,768 slots (8 base
intervals, 512 us at 64 us). The backlog is below 16 slots once the walkers
have caught up from any earlier pause. Rows that fall due during a pause are
refreshed when the clock returns, late by up to the pause, so the base
interval must leave that margin.

8. Scan
=======

The block has 104 scan chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` at 1. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, as listed below.

============== ================================ ========= ======================================
Chains         Registers                        Clock     Pins
============== ================================ ========= ======================================
12p to 12p+11  Partition ``p``, 12 chains       clk_core  South edge, across from partition p
96             Top, ``clk_cfg`` domain          clk_cfg   East edge
97 to 102      Top, ``clk_core`` domain         clk_core  East edge
103            Top, ``clk_ref`` domain          clk_ref   East edge
============== ================================ ========= ======================================

The chains hold 47,687 flip-flops, as listed below from the scan shift
simulation of B15P's and B15T's netlists (``make scan-shift-top``). A load of the
longest chain takes 475 shift cycles, 4.75 us at 100 MHz. ASAP7's scan
flip-flop has only an inverting output, so each chain is either true or
inverted from ``scan_in`` to ``scan_out``, as its netlist gives it. The
simulation checks the length and polarity of every chain. The six
flip-flops of the reset synchronizers with an asynchronous set or clear
are on no chain.

================ ========== ====================================
Chains           Flops      Output
================ ========== ====================================
12p to 12p+8     475 each   Inverted
12p+9 to 12p+11  474 each   True
96               145        Inverted
97, 98           314 each   True
99 to 102        313 each   Inverted
103              86         True
================ ========== ====================================

9. Supply
=========

9.1 Supply pins
---------------

The block has one supply, VDD and VSS. Its supply pins are the M9 straps of
the top grid, which runs on M8 and M9 and joins the partitions' M6 supply
pins through M7. There are 148 upright straps of each rail, 2.0 um wide,
over the full height of the block. Each rail's straps stand 6.264 um apart,
the first VSS strap centred 4.926 um and the first VDD strap 7.926 um from
the west edge (``rsc_top.lef``, B15T). The partition's supply pins are 21
level M6 straps of each rail, 0.288 um wide and 5.4 um apart.

9.2 Supply points and IR drop
-----------------------------

The static IR drop of the block is computed with the supply points of the
top's sign-off configuration, each a point on an M9 supply pin. The slice
must feed the block at every one of those points. The drop limit of 2.5% per
rail (17.5 mV at the typical corner's 0.7 V) is shared between the levels as listed below, and
the drop of the slice's own grid comes on top of it.

=========== ======= ========= ===================================== ======
Level       Share   mV        Measured, VDD / VSS                   Run
=========== ======= ========= ===================================== ======
Partition   1.0%    7.00      0.247% / 0.262% (1.73 / 1.83 mV)      B15P
Top grid    1.5%    10.50     0.465% / 0.575% (3.26 / 4.02 mV)      B15T
=========== ======= ========= ===================================== ======

There are 576 supply points for each rail, three on each M9 strap under
each micro-bump pad of the floorplan ("Friarbird-RSC floorplan, clock and
power", section 8.2). The drop rests on the workload activity and 1.5 mW
for each SRAM macro, which is an estimate.

10. Layers and blockages
========================

The layers of the block and what the abstract states for each are listed
below.

========== =================================== ==============================================
Layer      Use in the block                    LEF abstract
========== =================================== ==============================================
M1 to M6   Signal routing, top and partitions  Obstruction over the occupied extent
M7         Top signal routing, supply straps   Obstruction over the occupied extent
M8         Top grid                            Obstruction of each strap as drawn
M9         Top grid                            Supply pins, no obstruction
========== =================================== ==============================================

The slice may route on M8 between the block's straps and on M9 between its
supply pins. The partition abstract states its obstructions on M1 to M6 and
its supply pins on M6, and no implant layer.

11. Checks of the views
=======================

The checks that hold the views to the signed-off database are listed below.

==================================== ===============================================================
Check                                What it covers
==================================== ===============================================================
``make abstract-check``              LEF size and outline, every pin shape and label against the GDS
                                     and none besides, supply pins on their layer, the pin order
                                     view against the LEF, and the partition in the top's GDS equal
                                     to the partition's own GDS
``make timing-model-check``          Liberty arcs of the top against flat timing, section 6
``make timing-model-check-part``     Liberty arcs of the partition against its own flat timing
Sign-off ``rebuilt``                 The committed LEF, Liberty and pin order equal the views built
                                     again from the database, Liberty figures within 1%
Sign-off ``drc`` and ``lvs``         The GDS is the database's, and its pins are on the nets that
                                     the database gives them
Sign-off ``corners`` at the top      The partition views that the top's sign-off reads are each of
                                     the corner that they claim
==================================== ===============================================================

Sign-off does not judge a block's Liberty against its layout, nor flat
timing across the levels, which is why the project's own checks above
exist. Its ``corners`` check reads the partition views that the top flow
writes, not the committed ``views/rsc_part`` set, which ``rebuilt`` and
``timing-model-check-part`` cover instead. Each check of the project fails
on a damaged copy in its self-test (``make abstract-selftest``,
``make timing-model-selftest``).

12. Not checked
===============

The following was not checked for this release:

* The views' arcs against a slice driver and clock slew other than an ideal
  edge.
* The SDC of each mode against a flat sign-off run of its own.
* The obstructions of the abstract against the GDS. The abstract check
  covers the outline, the pins and the merge.
* Antenna information in the abstract, which OpenROAD does not write.
* Timing through the SRAM macros at the slow and fast corners, which rests
  on their typical view with a 10% derate.
